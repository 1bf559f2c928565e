# ITM flow constraints: functional clocks with the scan enable free (ps, fF)

source /opt/signoff/sdc.tcl

# Pixel clock
create_clock -name pix_clk -period 952 [get_ports pix_clk]
set_clock_uncertainty -setup 30 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram7_256x256/* fakeregfile_128x64/* fakeram_256x64/* fakeram7_256x32/*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram7_256x256/* fakeregfile_128x64/* fakeram_256x64/* fakeram7_256x32/*}]

# Video interface
set pixel [at_mean_arrival pix_clk]
set_input_delay {*}$pixel -max 380 [get_ports {vi_* pix_rst_n}]
set_input_delay {*}$pixel -min 0 [get_ports {vi_* pix_rst_n}]
set_output_delay {*}$pixel -max 475 [get_ports vo_*]
set_output_delay {*}$pixel -min 0 [get_ports vo_*]

# Register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan ports
# Chains 0 to 15 shift on the pixel clock and chain 16 on the ring clock. In
# this mode they are budgeted at half of their clock's period.
set pixel_scan_in {}
set pixel_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend pixel_scan_in [get_ports "scan_in\[$chain\]"]
    lappend pixel_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$pixel -max 476 $pixel_scan_in
set_input_delay {*}$pixel -min 0 $pixel_scan_in
set_output_delay {*}$pixel -max 476 $pixel_scan_out
set_output_delay {*}$pixel -min 0 $pixel_scan_out
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# Scan enable
# The enable is left free, so that shift paths between scan flops get hold
# repair at the functional clocks. It settles over a whole 100 MHz shift
# cycle, so its setup check takes ten pixel periods, and its hold check stays
# at the launch edge. It is budgeted on the pixel clock only, and reaches the
# ring chain through the bound between the clocks below.
set_input_delay {*}$pixel -max 476 [get_ports scan_en]
set_input_delay {*}$pixel -min 0 [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks pix_clk]
set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks pix_clk]
# The ring chain's enable takes the same whole shift cycle, which overrides the
# one-period bound between the clocks below for this port alone.
set_max_delay 9524 -from [get_ports scan_en] -to [get_clocks ring_clk]

# Clock domain crossings
# The configuration, status and access handshakes move held data beside a
# synchronized request, so the data path is bounded by one pixel period and
# has no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# The same bound and reason hold for status and acknowledges into the ring domain.
set_max_delay 952 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]
