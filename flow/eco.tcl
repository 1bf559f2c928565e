# ITM ECO on the routed database
#
# Times the routed block on its extracted wires and mends the last hold
# misses, slew and capacitance misses and clock-pin slew misses (at TT)
# there, then routes the nets that changed again from incremental
# global-route guides. When nothing misses, the routed database passes through unchanged.
# Margins are in ps and may be set from the environment.

source flow/lib.tcl
source flow/route_markers.tcl
load_design $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/itm_flow.sdc
set block [ord::get_db_block]
# The ECO acts on misses only: hold under 0 ps on its own extraction, which
# read the same worst hold as sign-off on run r06 (+1.1 ps).
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 58}]
# The clock slew limit is the TT corner's; 58 ps leaves 2 ps to sign-off's 60.
# On run r08 this stage measured the worst clock pin at 55.27 ps and sign-off
# at 55.267 ps on the same database, so the measure needs no wider margin.

# Extraction, in a session of its own (flow/eco_extract.tcl)
proc extract_routed {database} {
    global build
    set lines [exec env ECO_DATABASE=$database ECO_SPEF=$build/5_3_eco.spef \
        openroad -no_splash -no_init -exit flow/eco_extract.tcl 2>@1]
    if {![string match "*ECO_EXTRACT_DONE*" $lines]} {
        error "eco: the extraction did not finish:\n$lines"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $build/5_3_eco.spef
    }
}
extract_routed $build/5_route.odb

# Misses
set worst_hold [sta::worst_slack -min]
puts [format "eco: worst hold %.1f ps on extracted wires (margin %.1f)" $worst_hold $hold_margin]
# Clock-pin slews at TT, measured in a session of their own with the
# typical corner alone; returns {net driver master slew pin} for each clock
# buffer that drives a pin over the limit.
proc clock_slew_misses {database} {
    global build clock_slew_limit
    set lines [exec env ECO_DATABASE=$database ECO_SPEF=$build/5_3_eco.spef \
        ECO_CLOCK_SLEW=$clock_slew_limit openroad -no_splash -no_init -exit flow/eco_clock_slew.tcl 2>@1]
    if {![regexp {ECO_SLEW_DONE (\d+)} $lines -> pins] || $pins == 0} {
        error "eco: the clock slew measure did not finish:\n$lines"
    }
    puts "eco: $pins clock loads measured at TT"
    set misses {}
    foreach line [split $lines "\n"] {
        if {[string match "ECO_SLEW *" $line]} {
            lappend misses [lrange [split [string trim $line] " "] 1 5]
        }
    }
    return $misses
}
set slew_nets {}
foreach miss [clock_slew_misses $build/5_route.odb] {
    lassign $miss net_name driver_name master slew pin
    puts "eco: $driver_name ($master) drives $pin at $slew ps at TT"
    if {$master ne "BUFx12f_ASAP7_75t_SL"} {
        lappend slew_nets [$block findNet $net_name]
    }
}
puts "eco: [llength $slew_nets] clock nets with a pin over $clock_slew_limit ps at TT and a driver that can grow"

# Slew and capacitance against the Liberty limits, at every corner
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical_misses slew or capacitance misses on extracted wires"

# Hold misses are mended first without touching a wire: the clock leaf
# buffer that drives the launching register of a missing path gets its LVT
# twin, which has the same footprint and pins and a later edge. A swap stays
# only when, on the same extracted wires, hold at every corner is no worse
# than before, setup stays at 0 or more, and the leaf's clock pins stay under
# the slew limit at TT; otherwise it is undone and the misses go to the hold
# repair below, which adds buffers and routes again.
proc slower_twin {master_name} {
    if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin] && [get_lib_cells -quiet */$twin] ne ""} {
        return $twin
    }
    return ""
}
proc launch_leaf_driver {path_end} {
    set start [get_property $path_end startpoint]
    set inst [sta::sta_to_db_inst [$start instance]]
    if {$inst eq "NULL"} {
        return "NULL"
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return "NULL"
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}
set swapped {}
if {$worst_hold < $hold_margin && [llength $slew_nets] == 0 && $electrical_misses == 0} {
    set setup_before [sta::worst_slack -max]
    set tried [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 20 -slack_max $hold_margin] {
        set leaf [launch_leaf_driver $path_end]
        if {$leaf eq "NULL" || [dict exists $tried [$leaf getName]]} {
            continue
        }
        dict set tried [$leaf getName] 1
        set master [[$leaf getMaster] getName]
        set twin [slower_twin $master]
        if {$twin eq ""} {
            continue
        }
        set hold_now [sta::worst_slack -min]
        $leaf swapMaster [[ord::get_db] findMaster $twin]
        set hold_after [sta::worst_slack -min]
        set setup_after [sta::worst_slack -max]
        if {$hold_after > $hold_now && $setup_after >= 0} {
            puts [format "eco: %s from %s to %s: worst hold %.2f to %.2f ps, worst setup %.1f ps" \
                [$leaf getName] $master $twin $hold_now $hold_after $setup_after]
            lappend swapped [list $leaf $master]
        } else {
            puts [format "eco: %s to %s undone: worst hold %.2f to %.2f ps, worst setup %.1f ps" \
                [$leaf getName] $twin $hold_now $hold_after $setup_after]
            $leaf swapMaster [[ord::get_db] findMaster $master]
        }
        if {[sta::worst_slack -min] >= $hold_margin} {
            break
        }
    }
    if {[llength $swapped] > 0} {
        # The twins' clock-pin slews, on a copy of the database
        write_db $build/5_3_eco_swap.odb
        set swap_misses [clock_slew_misses $build/5_3_eco_swap.odb]
        file delete $build/5_3_eco_swap.odb
        if {[llength $swap_misses] > 0 || [sta::worst_slack -min] < $hold_margin} {
            foreach miss $swap_misses {
                puts "eco: after the swaps, [lindex $miss 1] ([lindex $miss 2]) drives [lindex $miss 4] at [lindex $miss 3] ps at TT"
            }
            puts "eco: the swaps are undone"
            foreach swap $swapped {
                lassign $swap leaf master
                $leaf swapMaster [[ord::get_db] findMaster $master]
            }
            set swapped {}
        } else {
            set worst_hold [sta::worst_slack -min]
            puts [format "eco: %d clock leaf buffers swapped; worst hold %.2f ps, worst setup %.1f ps (%.1f before)" \
                [llength $swapped] $worst_hold [sta::worst_slack -max] $setup_before]
            # Same cells, places and wires: the database is written as it
            # stands, before any extraction in this session.
            write_db $build/5_3_eco.odb
            exit
        }
    }
}

# The routed database passes through as a copy of the file.
if {$worst_hold >= $hold_margin && [llength $slew_nets] == 0 && $electrical_misses == 0} {
    puts "eco: nothing to mend, the routed database passes through"
    file copy -force $build/5_route.odb $build/5_3_eco.odb
    # The copy keeps the routed database's date, which would leave the
    # target older than its stamp and have make run the stage again.
    file mtime $build/5_3_eco.odb [clock seconds]
    exit
}

# Edits
# Cells are recorded before the edits, so that the cells added, moved or
# resized can be counted.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
foreach net $slew_nets {
    # A clock leaf over the slew limit gets the largest clock buffer.
    set driver [[$net getFirstOutput] getInst]
    puts "eco: [$driver getName] ([[$driver getMaster] getName]) to BUFx12f_ASAP7_75t_SL for [$net getName]"
    $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
}
if {$electrical_misses > 0} {
    repair_design
}
if {$worst_hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
# The wires of every net whose pins were added, moved or resized are
# destroyed and routed again from the incremental guides.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: [dict size $touched] nets routed again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched, as it did in run r08 on a scan input. The wires of
# that pin's net are then destroyed as well and the route is run again, up
# to four times. Each attempt's log is in the reports folder.
set attempt 0
while 1 {
    incr attempt
    set log $build/reports/5_3_eco_route_$attempt.log
    utl::redirectFileBegin $log
    set failed [catch {
        detailed_route \
            -output_drc $build/reports/5_3_eco_drc.rpt \
            -droute_end_iter 64 \
            -verbose 1
    } message]
    utl::redirectFileEnd
    if {!$failed} {
        # An ended route is not a clean one: run r09's ECO ended with 7
        # spacing markers, which this check now stops on.
        set markers [route_markers $build/reports/5_3_eco_drc.rpt]
        if {$markers > 0} {
            error "eco: detailed route ended in attempt $attempt with $markers markers (reports/5_3_eco_drc.rpt)"
        }
        puts "eco: detailed route ended in attempt $attempt with no marker"
        break
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {$attempt >= 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
        error "eco: detailed route failed in attempt $attempt ($message); see $log"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: DRT-1231 names $pin_name, which is not a connected pin"
    }
    set net [$iterm getNet]
    puts "eco: DRT-1231 on $pin_name; the wires of [$net getName] are routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Fill, as in the routing stage
set fillers {}
foreach vt {L SL} {
    foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/5_3_eco.odb
extract_routed $build/5_3_eco.odb
puts [format "eco: worst hold %.1f ps after the ECO" [sta::worst_slack -min]]
foreach miss [clock_slew_misses $build/5_3_eco.odb] {
    lassign $miss net_name driver_name master slew pin
    puts "eco: after the ECO, $driver_name ($master) drives $pin at $slew ps at TT"
}
