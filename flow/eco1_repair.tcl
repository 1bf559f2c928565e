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

# Site buffers
# A start net that the patch reads carries its old loads and, since the new
# cells lie in free rows up to 20 um and more away, a long branch to the
# patch. On the first routed database that branch took the slew on the QN of
# u_curve_generator.state[0] to 397 ps against 320 and start paths from it
# to -58 ps. Each start net with both start loads and patch loads therefore
# gets a buffer at its driver for the patch loads, which the repair below may
# size. The repair cannot buffer such a net itself, since its start loads are
# kept from change.
set site_buffers 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
        continue
    }
    set driver NULL
    set start_loads 0
    set patch_loads {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {$name in $patch_cells} {
            lappend patch_loads $iterm
        } else {
            incr start_loads
        }
    }
    if {$driver eq "NULL" || [[$driver getInst] getName] in $patch_cells || $start_loads == 0 || [llength $patch_loads] == 0} {
        continue
    }
    set pins {}
    foreach iterm $patch_loads {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    incr site_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
        -buffer_name eco1_site_buffer_$site_buffers -net_name eco1_site_net_$site_buffers
    # The buffer drives the first patch load now; insert_buffer names it
    # otherwise when the net has one patch load.
    set buffer [[[[lindex $patch_loads 0] getNet] getFirstOutput] getInst]
    if {[$buffer getMaster] ne [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] || [$buffer getName] in $patch_cells} {
        error "eco1_repair: no new buffer drives [[lindex $patch_loads 0] getName]"
    }
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend patch_cells [$buffer getName]
}
puts "eco1_repair: $site_buffers start nets give their patch loads a buffer at the driver"
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build/4_route.spef
}

# The repair may buffer any net. A start cell that it resizes keeps the new
# size only where the width stays, as between threshold-voltage flavours, so
# that no start cell moves; any other size goes back. Keeping start cells
# from change instead stops the repair (RSZ-3006) on the first start net
# that it wants to buffer.
foreach net $slew_nets {
    set driver [[$net getFirstOutput] getInst]
    puts "eco1_repair: [$driver getName] ([[$driver getMaster] getName]) to BUFx12f_ASAP7_75t_SL for [$net getName]"
    $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
}
if {$electrical_misses > 0} {
    repair_design
}
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
}
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold
}
set reverted 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || $name in $patch_cells} {
        continue
    }
    set old_master [[ord::get_db] findMaster [lindex [dict get $before $name] 1]]
    if {[$inst getMaster] eq $old_master} {
        continue
    }
    if {[[$inst getMaster] getWidth] == [$old_master getWidth]} {
        incr kept
    } else {
        $inst swapMaster $old_master
        incr reverted
    }
}
puts "eco1_repair: $kept start cells resized in place, $reverted resizes of start cells undone"
puts [format "eco1_repair: worst setup %.1f ps, worst hold %.1f ps after repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Legalization with every start cell locked
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && $name ni $patch_cells} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && $name ni $patch_cells} {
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
