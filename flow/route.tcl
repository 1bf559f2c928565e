# ITM routing

source flow/lib.tcl
load_design $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/itm_flow.sdc

# Global route
# Detailed routing starts only from a global route without overflow.
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing

# Repair on global-route parasitics
# Slew and capacitance are repaired with a 20% margin: with none, two pins
# of run r07 reached 377.7 and 361.5 ps at SS on extracted wires, over the
# 320 ps limit of the Liberty files.
# Hold keeps a 15 ps margin here. Each hold buffer on global-route
# parasitics reroutes its nets, so the 10,073 endpoints under a 25 ps margin
# ran for over 30 minutes without ending. The last hold misses on extracted
# wires are mended by the ECO stage.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
# A long-wire buffer can land over a macro; the search for a legal site then
# needs more than the default 100 rows (27 um): with it, wire6934 found no
# site (DPL-0036) in the first run with the slew margin.
detailed_placement -max_displacement {1000 400}
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
global_connect
stage_report 5_1_grt
write_db $build/5_1_grt.odb
