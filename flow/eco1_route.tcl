# ECO 1 routing of every net without wires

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

# Detailed route
# With their non-default rule in place, the router marked the tapered ends
# of the clock root nets against the rails, far from any change, and could
# not clear them in 60 iterations. The rule is taken off for the route and
# put back before the database is written.
set rules {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
puts "eco1_route: non-default rule taken off [expr {[llength $rules] / 2}] nets for the route"

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched, and it can end with markers between a new wire and an
# old one that it does not move. The wires of that pin's net, or of every
# signal net with a marker, are then destroyed as well and the route is run
# again, up to four times.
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
foreach net $open_nets {
    if {[$net getWire] eq "NULL"} {
        puts "eco1_route: [$net getName] has no wire after the route"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "eco1_route: $unrouted nets without wires"
}
foreach {net rule} $rules {
    $net setNonDefaultRule $rule
}

write_db $build/$target.odb
