# ITM sign-off configuration
include = "signoff/itm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/itm/1_synth.v"
odb = "build/itm/6_final.odb"
gds = "build/itm/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/itm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itm_shift.sdc"]

# Clock ports
[[timing.port]]
name = ["pix_clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_L"

# Video interface
[[timing.port]]
name = ["vi_*", "pix_rst_n"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["vo_*"]
output_ns = [0.0, 0.475]
load_ff = 4.0

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_rst_n"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 4.5]
load_ff = 4.0

# Scan, at half a pixel period in functional mode and half the shift period in shift mode
[[timing.port]]
name = ["scan_en"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.476]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.476]
load_ff = 4.0

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 4.0

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_config.request", "*u_config.acknowledge", "*u_config.reload_request", "*u_config.reload_acknowledge"]
reason = "four-phase handshake of the configuration transfer, one synchronizer for each direction"

[[crossing]]
scheme = "synchroniser"
from = ["*u_status.snapshot_request", "*u_status.snapshot_acknowledge"]
reason = "four-phase handshake of the status transfer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_access.request", "*u_access.acknowledge"]
reason = "four-phase handshake of the indexed histogram access"

[[crossing]]
scheme = "qualified"
from = ["*u_config.staging", "*u_config.staged_reload"]
reason = "staging set, held from the commit until the pixel side acknowledges, copied while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["*u_status.snapshot"]
reason = "status snapshot, held while the request is open, taken by the ring side on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["*u_access.held_op", "*u_access.held_data", "*u_access.response", "*u_regs.hist_index"]
reason = "access request, bin index and response words, held while the handshake is open and taken on the synchronized request or acknowledge"

# Scan chains are stitched after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after placement"

# SRAM macros with their own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Two linked mappers against each other, with the testbench as the ring host
[[extra_bench]]
top = "itm_linked_tb"
files = ["tb/itm_linked_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=linked_pair"]

# Faults of the review's hazards
[[fault]]
name = "rgb_ring_256"
patch = "tests/faults/rgb_ring_256.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "short_blank_ignored"
patch = "tests/faults/short_blank_ignored.patch"
fails = "bench:run/test=short_blank"

[[fault]]
name = "linked_own_counts"
patch = "tests/faults/linked_own_counts.patch"
fails = "bench:run/test=linked"

[[fault]]
name = "link_go_ignored"
patch = "tests/faults/link_go_ignored.patch"
fails = "bench:run/test=linked"

# The table package is regenerated from the patched generator.
[[fault]]
name = "tables_truncated"
patch = "tests/faults/tables_truncated.patch"
build = "python3 model/gen_tables.py"
command = "python3 model/delta_e.py"
says = "FAIL"

# Histogram same-bin forwarding
[[fault]]
name = "histogram_no_forwarding"
patch = "tests/faults/histogram_no_forwarding.patch"
fails = "bench:run/test=stats"

# Frame-tag scrub
[[fault]]
name = "scrub_off"
patch = "tests/faults/scrub_off.patch"
fails = "bench:run/test=long_pause"

# LAST_MEAN on the scene-cut test's last clock
[[fault]]
name = "last_mean_pending"
patch = "tests/faults/last_mean_pending.patch"
fails = "bench:run/test=last_mean"

# Stale acknowledge after a short ring reset
[[fault]]
name = "commit_stale_acknowledge"
patch = "tests/faults/commit_stale_acknowledge.patch"
fails = "bench:run/test=defects"

[[fault]]
name = "fetch_stale_acknowledge"
patch = "tests/faults/fetch_stale_acknowledge.patch"
fails = "bench:run/test=defects"

# Hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/itm.lef"
built = "build/handoff/itm.lef"

[[rebuilt]]
committed = "views/itm_SS.lib"
built = "build/handoff/itm_SS.lib"

[[rebuilt]]
committed = "views/itm_TT.lib"
built = "build/handoff/itm_TT.lib"

[[rebuilt]]
committed = "views/itm_FF.lib"
built = "build/handoff/itm_FF.lib"
