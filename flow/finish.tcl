# ITM final database, netlist, DEF and constraints

source flow/lib.tcl
load_design $build/5_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/itm_flow.sdc

# Parasitics from the routed wires
source $platform/setRC.tcl
estimate_parasitics -global_routing
stage_report 6_final

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc
