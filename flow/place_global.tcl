# Global placement and scan chains of the placement stage, also run alone by CI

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
