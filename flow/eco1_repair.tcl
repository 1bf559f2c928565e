# ECO 1 timing and hold repair on extracted wires

source flow/lib.tcl
set source $build/4_route.odb
load_design $source
set ::clock_tree_built 1
read_sdc constraints/itm_flow.sdc
set block [ord::get_db_block]
set clock_slew_limit 58

# Extraction, in a session of its own (flow/eco_extract.tcl)
set lines [exec env ECO_DATABASE=$source ECO_SPEF=$build/4_route.spef \
    openroad -no_splash -no_init -exit flow/eco_extract.tcl 2>@1]
if {![string match "*ECO_EXTRACT_DONE*" $lines]} {
    error "eco1_repair: the extraction did not finish:\n$lines"
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/4_route.spef
}

# Misses
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco1_repair: worst setup %.1f ps, worst hold %.1f ps, %d slew or capacitance misses on extracted wires" \
    $worst_setup $worst_hold $electrical_misses]

# Clock-pin slews at TT, in a session of their own (flow/eco_clock_slew.tcl)
set lines [exec env ECO_DATABASE=$source ECO_SPEF=$build/4_route.spef ECO_CLOCK_SLEW=$clock_slew_limit \
    openroad -no_splash -no_init -exit flow/eco_clock_slew.tcl 2>@1]
if {![regexp {ECO_SLEW_DONE (\d+)} $lines -> pins] || $pins == 0} {
    error "eco1_repair: the clock slew measure did not finish:\n$lines"
}
set slew_nets {}
foreach line [split $lines "\n"] {
    if {[string match "ECO_SLEW *" $line]} {
        lassign [split [string trim $line] " "] -> net_name driver_name master slew pin
        puts "eco1_repair: $driver_name ($master) drives $pin at $slew ps at TT"
        if {$master eq "BUFx12f_ASAP7_75t_SL"} {
            error "eco1_repair: $driver_name is the largest clock buffer already"
        }
        lappend slew_nets [$block findNet $net_name]
    }
}
puts "eco1_repair: $pins clock loads measured at TT, [llength $slew_nets] leaf nets over $clock_slew_limit ps"

set handle [open $build/reports/repair_cells.txt w]
if {$worst_setup >= 0 && $worst_hold >= 0 && $electrical_misses == 0 && [llength $slew_nets] == 0} {
    close $handle
    puts "eco1_repair: nothing to mend, the routed database passes through"
    file copy -force $source $build/5_1_repair.odb
    file mtime $build/5_1_repair.odb [clock seconds]
    exit
}

# Repair
# Start cells are kept from sizing and removal, so that repair sizes only
# the patch and its own buffers. A clock leaf over the slew limit gets the
# largest clock buffer, as in the block's own ECO.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set handle_cells [open $build/reports/patch_cells.txt]
set patch_cells [split [string trim [read $handle_cells]] "\n"]
close $handle_cells
foreach inst [$block getInsts] {
    if {[$inst getName] ni $patch_cells && [[$inst getMaster] getType] eq "CORE"} {
        $inst setDoNotTouch 1
    }
}
foreach net $slew_nets {
    set driver [[$net getFirstOutput] getInst]
    puts "eco1_repair: [$driver getName] ([[$driver getMaster] getName]) to BUFx12f_ASAP7_75t_SL for [$net getName]"
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
}
if {$electrical_misses > 0} {
    repair_design
}
if {$worst_setup < 0} {
    repair_timing -setup
}
if {$worst_hold < 0} {
    repair_timing -hold
}
puts [format "eco1_repair: worst setup %.1f ps, worst hold %.1f ps after repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Legalization with the unchanged start cells locked
set changed {}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && $name ni $patch_cells} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && $name ni $patch_cells} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}

# Wires of every net whose pins were added, moved or resized
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    puts $handle $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
close $handle
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1_repair: [dict size $touched] nets lose their wires"

global_connect
write_db $build/5_1_repair.odb
