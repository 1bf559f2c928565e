# ITM placement for CI, up to global placement and the scan chains

source flow/lib.tcl
load_design $build/2_pdn.odb

# This run writes under global/, so that its database and chain report are
# never taken for those of the placement stage.
set build $build/global
file mkdir $build/reports

source flow/place_global.tcl

# Global placement leaves cells inside the macro keep-outs, where there are
# no rows, and the floorplan check reads cell positions. The cells are
# legalized here without the stage's repair.
detailed_placement
check_placement -verbose

source flow/supply_check.tcl

write_db $build/3_global.odb
write_def $build/3_global.def
write_verilog $build/3_global.v
