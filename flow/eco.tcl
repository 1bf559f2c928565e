# ITM ECO on the routed database
#
# Times the routed block on its extracted wires and mends the last hold misses
# and clock-pin slew misses there, with an incremental reroute of the nets
# that changed. When nothing misses, the routed database passes through
# unchanged. Margins are in ps and may be set from the environment.

source flow/lib.tcl
load_design $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/itm_flow.sdc
set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 55}]

# Extraction
# The cut resistances are the platform's, read from its RC script.
proc extract_routed {} {
    global platform build
    set handle [open $platform/setRC.tcl]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via ohms_k]} {
            [[ord::get_db_tech] findLayer $via] setResistance [expr {$ohms_k * 1000.0}]
        }
    }
    close $handle
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_3_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/5_3_eco.spef
    }
}
extract_routed

# Misses
set worst_hold [sta::worst_slack -min]
puts [format "eco: worst hold %.1f ps on extracted wires (margin %.1f)" $worst_hold $hold_margin]
set slew_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUFx* $master] || ![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set worst_slew 0.0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set slew [expr {[get_property [get_pins $pin_name] slew_max] * 1.0}]
        set worst_slew [expr {max($worst_slew, $slew)}]
    }
    if {$worst_slew > $clock_slew_limit} {
        puts [format "eco: %s (%s) drives a clock pin at %.1f ps" [$inst getName] $master $worst_slew]
        if {$master ne "BUFx12f_ASAP7_75t_SL"} {
            lappend slew_nets $net
        }
    }
}
puts "eco: [llength $slew_nets] clock nets with a pin over $clock_slew_limit ps and a driver that can grow"

if {$worst_hold >= $hold_margin && [llength $slew_nets] == 0} {
    puts "eco: nothing to mend, the routed database passes through"
    write_db $build/5_3_eco.odb
    exit
}

# Edits
# Cells are recorded before the edits, so that every net whose pins were
# added, moved or resized can be found and rerouted.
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
if {$worst_hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: [dict size $touched] nets rerouted"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route \
    -output_drc $build/reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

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

extract_routed
puts [format "eco: worst hold %.1f ps after the ECO" [sta::worst_slack -min]]
write_db $build/5_3_eco.odb
