# ECO 1 route: incremental global route of the nets without wires, then a
# detailed route of the whole block

source flow/lib.tcl
source flow/route_markers.tcl
set source $build/$::env(ECO1_ROUTE_FROM).odb
set target $::env(ECO1_ROUTE_TO)
load_design $source
set ::clock_tree_built 1
read_sdc constraints/itm_flow.sdc
set block [ord::get_db_block]

# Nets to route
# The earlier stages took the wires off every net whose pins they changed,
# so these are the nets with two pins or more and no wire.
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
        lappend open_nets $net
    }
}
puts "eco1_route: [llength $open_nets] nets without wires"
if {[llength $open_nets] == 0} {
    puts "eco1_route: nothing to route, the database passes through"
    file copy -force $source $build/$target.odb
    file mtime $build/$target.odb [clock seconds]
    exit
}

# Incremental global route
# The router routes a net again only when one of its pins has moved since
# the incremental window opened. Every cell whose nets are all open is
# therefore put aside at the die origin before the window opens and returned
# inside it. A cell with a routed net stays, since its nets would lose their
# wires.
set aside {}
foreach net $open_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $aside $inst] >= 0} {
            continue
        }
        set open 1
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND} && [$other_net getWire] ne "NULL"} {
                set open 0
            }
        }
        if {$open} {
            lappend aside $inst
        }
    }
}
set places {}
foreach inst $aside {
    lappend places [$inst getLocation]
    $inst setLocation 0 0
}
global_route -start_incremental
foreach inst $aside place $places {
    $inst setLocation {*}$place
}
global_route -end_incremental -verbose
puts "eco1_route: [llength $aside] cells put aside for the global route"

# Detailed route of the whole block
# The incremental detailed route, with only the nets without wires to route,
# ended with the same 201 markers, byte for byte, in the dense rows beside the
# zone RAM, whether the wires of the 140 nets that the markers named or of
# 1,634 nets around them were taken off for a further attempt. Every signal
# net therefore loses its wires here, and the router routes the block again
# on its guides, as the block's own route stage did, non-default rules
# included. The placement stays as it is.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco1_route: the wires of $destroyed more nets taken off for the route of the whole block"

# Should the router stop on a pin without an access point (DRT-1231), as the
# incremental routes did on one scan-enable pin, or end with markers, the
# wires of that pin's net or of every signal net with a marker are destroyed
# and the route is run again, up to four times.
set attempt 0
while 1 {
    incr attempt
    set log $build/reports/${target}_route_$attempt.log
    utl::redirectFileBegin $log
    set failed [catch {
        detailed_route \
            -output_drc $build/reports/${target}_drc.rpt \
            -droute_end_iter 64 \
            -verbose 1
    } message]
    utl::redirectFileEnd
    if {!$failed} {
        set markers [route_markers $build/reports/${target}_drc.rpt]
        if {$markers == 0} {
            puts "eco1_route: detailed route ended in attempt $attempt with no marker"
            break
        }
        file copy -force $build/reports/${target}_drc.rpt $build/reports/${target}_drc_$attempt.rpt
        if {$attempt >= 4} {
            write_db $build/${target}_markers.odb
            error "eco1_route: detailed route ended in attempt $attempt with $markers markers (reports/${target}_drc.rpt)"
        }
        set handle [open $build/reports/${target}_drc.rpt]
        set marked [dict create]
        foreach {-> name} [regexp -all -inline -line {net:(\S+)} [read $handle]] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set marked $name $net
            }
        }
        close $handle
        puts "eco1_route: attempt $attempt ended with $markers markers; the wires of [dict size $marked] nets are routed again"
        dict for {name net} $marked {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        continue
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {$attempt >= 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
        error "eco1_route: detailed route failed in attempt $attempt ($message); see $log"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1_route: DRT-1231 names $pin_name, which is not a connected pin"
    }
    set net [$iterm getNet]
    puts "eco1_route: DRT-1231 on $pin_name; the wires of [$net getName] are routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
        puts "eco1_route: [$net getName] has no wire after the route"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "eco1_route: $unrouted nets without wires"
}

write_db $build/$target.odb
