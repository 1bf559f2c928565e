# ITM placement

source flow/lib.tcl
load_design $build/2_pdn.odb

source flow/place_global.tcl

# Design and setup repair
# Setup repair may swap cells on critical paths to SLVT, whose share the cell
# audit holds.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/supply_check.tcl

stage_report 3_place
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
