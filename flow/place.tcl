# ITM placement

source flow/lib.tcl
load_design $build/2_pdn.odb

# Every endpoint must be constrained and every clock defined.
if {![check_setup -verbose]} {
    error "place: check_setup found unconstrained or unclocked paths"
}

# Constants spread to the loads
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Scan flops take the place of plain flops before placement sizes the rows.
source flow/scan_swap.tcl

# Placement density
# Cells fill about a third of the free area. A target above that keeps the
# pixel datapath in a compact stream along the band.
set density 0.60

# Pins follow the first placement of the cells, then placement runs again
# with them fixed.
global_placement -skip_io -density $density
source flow/pins.tcl
global_placement -timing_driven -routability_driven -density $density

# Chains follow the placement, and every port gets its own buffer.
source flow/scan_stitch.tcl
buffer_ports -inputs -outputs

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

# Every supply pin, those of the cells added here too, must be on its net.
global_connect
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose > 0} {
    error "place: $loose supply pins are on no net"
}

stage_report 3_place
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
