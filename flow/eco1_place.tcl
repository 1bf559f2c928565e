# ECO 1 placement of the patch cells, every start cell held in place

set build $::env(BUILD_DIR)
read_db $build/2_insert.odb
set block [ord::get_db_block]

# Fillers give way
# The fill stage puts back every filler that no new cell covers, under its
# own name, from this list.
set handle [open $build/reports/fillers.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        puts $handle "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
    }
}
close $handle
remove_fillers

# Start cells locked
set held {}
set added 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        $inst setPlacementStatus PLACED
        incr added
        continue
    }
    lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
}
puts "eco1_place: $added new cells from their rough places, [llength $held] start cells locked"

# Legalization
# The patch lands in channels that are full of hold buffers, so each new
# cell keeps two free sites on either side for pin access and routing.
set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend new_cells [get_cells [$inst getName]]
    }
}
set_placement_padding -instances $new_cells -left 2 -right 2
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
check_placement -verbose

set moved 0
foreach entry $held {
    lassign $entry inst status location
    if {[$inst getLocation] ne $location} {
        puts "eco1_place: [$inst getName] moved from $location to [$inst getLocation]"
        incr moved
    }
    $inst setPlacementStatus $status
}
if {$moved > 0} {
    error "eco1_place: $moved start cells moved"
}

write_db $build/3_place.odb
