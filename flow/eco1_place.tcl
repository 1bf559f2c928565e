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

# Sparse places
# From their rough places at the mean of their neighbours, 346 of the 370
# new cells were legalized into the channel between the histogram register
# file and the zone RAM, into 5 um squares already 50 to 80% full, and the
# detailed route stalled there with shorts and end-of-line markers on M2 and
# M3. Each new cell therefore goes to the nearest 5 um square whose start
# cells and new cells, with their padding, fill no more than a set share of
# its free area, and is legalized from there.
set dbu [$block getDefUnits]
set bin [expr {5 * $dbu}]
set limit 0.40
set padding 2
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set columns [expr {([$core xMax] + $bin - 1) / $bin}]
set rows [expr {([$core yMax] + $bin - 1) / $bin}]
proc overlap {box x_min y_min x_max y_max} {
    set width [expr {min([$box xMax], $x_max) - max([$box xMin], $x_min)}]
    set height [expr {min([$box yMax], $y_max) - max([$box yMin], $y_min)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}
proc add_area {name box} {
    global bin columns rows
    upvar #0 $name grid
    for {set i [expr {max(0, [$box xMin] / $bin)}]} {$i <= min($columns - 1, [$box xMax] / $bin)} {incr i} {
        for {set j [expr {max(0, [$box yMin] / $bin)}]} {$j <= min($rows - 1, [$box yMax] / $bin)} {incr j} {
            set area [overlap $box [expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}]]
            if {$area > 0} {
                set grid($i,$j) [expr {$grid($i,$j) + $area}]
            }
        }
    }
}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set free($i,$j) 0.0
        set used($i,$j) 0.0
    }
}
foreach row [$block getRows] {
    add_area free [$row getBBox]
}
set new_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend new_insts $inst
    } else {
        add_area used [$inst getBBox]
    }
}
# Flops first, then the widest cells
proc by_size {a b} {
    set flop_a [[$a getMaster] isSequential]
    set flop_b [[$b getMaster] isSequential]
    if {$flop_a != $flop_b} {
        return [expr {$flop_b - $flop_a}]
    }
    return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}
set moved_far 0
set distance_sum 0.0
foreach inst [lsort -command by_size $new_insts] {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set area [expr {double([$master getWidth] + 2 * $padding * $site_width) * [$master getHeight]}]
    set best {}
    set best_distance 0
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            if {$free($i,$j) < 0.5 * $bin * $bin || $used($i,$j) + $area > $limit * $free($i,$j)} {
                continue
            }
            set near_x [expr {min(max($x, $i * $bin + [$master getWidth]), ($i + 1) * $bin - 2 * [$master getWidth])}]
            set near_y [expr {min(max($y, $j * $bin), ($j + 1) * $bin - [$master getHeight])}]
            set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $i $j $near_x $near_y]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco1_place: no square has room for [$inst getName]"
    }
    lassign $best i j near_x near_y
    set used($i,$j) [expr {$used($i,$j) + $area}]
    $inst setLocation [expr {int($near_x)}] [expr {int($near_y)}]
    set distance_sum [expr {$distance_sum + $best_distance}]
    if {$best_distance > 20 * $dbu} {
        incr moved_far
    }
}
puts [format "eco1_place: new cells moved %.1f um on average from their rough places, %d by more than 20 um" \
    [expr {$distance_sum / $dbu / max(1, [llength $new_insts])}] $moved_far]

# Legalization
# Each new cell keeps two free sites on either side for pin access and
# routing.
set new_cells {}
foreach inst $new_insts {
    lappend new_cells [get_cells [$inst getName]]
}
set_placement_padding -instances $new_cells -left $padding -right $padding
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
