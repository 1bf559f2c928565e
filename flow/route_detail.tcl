# ITM detailed routing and fill

source flow/lib.tcl
source flow/route_markers.tcl
load_design $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/itm_flow.sdc

# Detailed route
# The routed database is saved before fill, so that a later step can restart
# from it.
detailed_route \
    -output_drc $build/reports/5_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
write_db $build/5_2_droute.odb
# The stage fails on any marker that the router leaves; the database above
# stays for diagnosis.
set markers [route_markers $build/reports/5_route_drc.rpt]
if {$markers > 0} {
    error "route: detailed route left $markers markers (reports/5_route_drc.rpt)"
}

# Fill
# LVT and SLVT cells sit on different implants, so each gets its own fillers.
set fillers {}
foreach vt {L SL} {
    foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/5_route.odb
