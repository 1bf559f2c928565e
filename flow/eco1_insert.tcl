# ECO 1 netlist patch into a copy of the routed database

set build $::env(BUILD_DIR)
file mkdir $build/reports
read_db $::env(ECO1_START)
set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $build/patch/patch.txt]
set records [split [string trim [read $handle]] "\n"]
close $handle

# Names from Yosys are escaped identifiers, whose brackets the database
# stores escaped, as the Verilog reader does.
proc database_name {name} {
    return [string map [list {[} {\[} {]} {\]}] $name]
}
proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [database_name $name]]
    }
    return $inst
}

# Nets whose pins change lose their wires here, so that the route stage
# finds them as the nets without wires.
set changed [dict create]
set nets [dict create]

# Input sites, on the start database before any interception
foreach record $records {
    set fields [split $record " "]
    if {[lindex $fields 0] ne "input"} {
        continue
    }
    lassign $fields -> name kind instance pin
    set inst [find_instance $instance]
    if {$inst eq "NULL"} {
        error "eco1_insert: $name: no instance $instance"
    }
    if {$kind eq "register_n"} {
        if {![regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]} {
            error "eco1_insert: $name: $instance is no flop"
        }
        set pin QN
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1_insert: $name: $instance/$pin is not a connected pin"
    }
    dict set nets $name [$iterm getNet]
    dict set changed [[$iterm getNet] getName] [$iterm getNet]
    puts "eco1_insert: $name reads [[$iterm getNet] getName] ($instance/$pin)"
}

# Interceptions
set intercepted {}
foreach record $records {
    set fields [split $record " "]
    if {[lindex $fields 0] ne "output"} {
        continue
    }
    lassign $fields -> name kind instance pin
    set inst [find_instance $instance]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        error "eco1_insert: $name: $instance/$pin is not a connected input pin"
    }
    if {"$instance/$pin" in $intercepted} {
        error "eco1_insert: $instance/$pin is intercepted twice"
    }
    lappend intercepted "$instance/$pin"
    set old [$iterm getNet]
    dict set changed [$old getName] $old
    $iterm disconnect
    set net [odb::dbNet_create $block [database_name $name]]
    if {$net eq "NULL"} {
        error "eco1_insert: net $name exists already"
    }
    $iterm connect $net
    dict set nets $name $net
    puts "eco1_insert: $name drives $instance/$pin, which read [$old getName]"
}

# Nets and cells of the patch
set clock ""
foreach record $records {
    set fields [split $record " "]
    switch [lindex $fields 0] {
        clock {
            set clock [lindex $fields 1]
        }
        net {
            set name [lindex $fields 1]
            set net [odb::dbNet_create $block [database_name $name]]
            if {$net eq "NULL"} {
                error "eco1_insert: net $name exists already"
            }
            dict set nets $name $net
        }
    }
}
set added {}
foreach record $records {
    set fields [split $record " "]
    if {[lindex $fields 0] ne "cell"} {
        continue
    }
    set name [database_name [lindex $fields 1]]
    set master [$db findMaster [lindex $fields 2]]
    if {$master eq "NULL"} {
        error "eco1_insert: no master [lindex $fields 2]"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco1_insert: instance $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection [lrange $fields 3 end] {
        regexp {^([^=]+)=(.+)$} $connection -> pin net_name
        if {$net_name eq $clock} {
            continue
        }
        [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
    lappend added $name
}
puts "eco1_insert: [llength $added] cells and [dict size $nets] nets of the patch"

# Dead logic
# Once the patch is connected, an intercepted pin can leave the cells that
# drove it without a load, such as the old read flag logic of the zone RAM,
# and the router stops on a pin that only an old guide visits (DRT-0222).
# Such cells are removed, back to the first cell with another load, and
# their input nets are routed again.
set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach name [dict keys $changed] {
        set net [dict get $changed $name]
        if {[$net getBTermCount] > 0 || [$net getITermCount] != 1} {
            continue
        }
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![$driver isOutputSignal] || [$master isBlock] || [regexp {^(SDFH|DFFHQN|TIE)} [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                dict set changed [$input getName] $input
            }
        }
        puts "eco1_insert: [$inst getName] ([$master getName]) drives nothing and is removed"
        lappend removed [$inst getName]
        dict unset changed $name
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set sweep 1
    }
}
set handle [open $build/reports/removed_cells.txt w]
puts $handle [join $removed "\n"]
close $handle


# Rough places
# Each new cell starts at the mean of its neighbours, where a site counts at
# its pin. These places choose the scan chain and clock leaf of each flop,
# and the placement stage starts from them.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set anchors [dict create]
foreach record $records {
    set fields [split $record " "]
    if {[lindex $fields 0] ni {input output}} {
        continue
    }
    lassign $fields -> name kind instance pin
    if {$kind eq "register_n"} {
        set pin QN
    }
    dict set anchors [[dict get $nets $name] getName] [pin_center [[find_instance $instance] findITerm $pin]]
}
set x_sum 0
set y_sum 0
dict for {name point} $anchors {
    incr x_sum [lindex $point 0]
    incr y_sum [lindex $point 1]
}
set places [dict create]
foreach name $added {
    dict set places $name [list [expr {$x_sum / [dict size $anchors]}] [expr {$y_sum / [dict size $anchors]}]]
}
for {set round 0} {$round < 50} {incr round} {
    foreach name $added {
        set points {}
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[dict exists $anchors [$net getName]]} {
                lappend points [dict get $anchors [$net getName]]
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne $name && [dict exists $places $other_name]} {
                    lappend points [dict get $places $other_name]
                }
            }
        }
        if {[llength $points] > 0} {
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set places $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
        }
    }
}
foreach name $added {
    [$block findInst $name] setLocation {*}[dict get $places $name]
}

# Scan flops, as in the placement stage
# Only synchronizer stages are plain flops in the start database, so the
# swap touches the new flops alone.
source flow/scan_swap.tcl

# Scan chain of each chain flop, by its scan input back to the port
proc chain_of {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set hops 0} {$hops < 5000} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
                return $index
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set previous [$driver getInst]
        set master [[$previous getMaster] getName]
        if {[string match SDFH* $master]} {
            set net [[$previous findITerm SI] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$previous findITerm A] getNet]
        } else {
            break
        }
    }
    error "eco1_insert: the scan input of [$inst getName] leads to no scan_in port"
}

# Flops of the patch and of the start database
set new_flops {}
foreach name $added {
    set inst [$block findInst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        error "eco1_insert: $name stayed a [[$inst getMaster] getName]"
    }
}
set chain_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getName] ni $added} {
        lappend chain_flops $inst
    }
}

# Stitching and clock
# A new flop goes ahead of the nearest start flop of a pixel chain: it takes
# that flop's scan input net, hold buffers included, and drives its scan
# input. It shares that flop's clock leaf net and scan enable net, since the
# scan_en port net is the root of a buffer tree.
set lengths [dict create]
set handle [open $::env(ECO1_START_CHAINS)]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line index clock_name length
    dict set lengths $index [list $clock_name $length]
}
close $handle
foreach flop $new_flops {
    lassign [dict get $places [$flop getName]] x y
    set ranked {}
    foreach candidate $chain_flops {
        lassign [$candidate getLocation] cx cy
        lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $candidate]
    }
    set next ""
    foreach entry [lsort -integer -index 0 $ranked] {
        set candidate [lindex $entry 1]
        set chain [chain_of $candidate]
        if {[lindex [dict get $lengths $chain] 0] eq "pix_clk"} {
            set next $candidate
            break
        }
    }
    if {$next eq ""} {
        error "eco1_insert: no pixel chain for [$flop getName]"
    }
    set clock_net [[$next findITerm CLK] getNet]
    set leaf [[$clock_net getFirstOutput] getInst]
    if {![string match clkbuf_leaf_*_pix_clk [$leaf getName]]} {
        error "eco1_insert: [$next getName] is clocked by [$clock_net getName], not by a pix_clk leaf"
    }
    set scan_in [[$next findITerm SI] getNet]
    set scan_enable [[$next findITerm SE] getNet]
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SI] connect $scan_in
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    foreach net [list $clock_net $scan_in $scan_enable] {
        dict set changed [$net getName] $net
    }
    dict set lengths $chain [list pix_clk [expr {[lindex [dict get $lengths $chain] 1] + 1}]]
    puts "eco1_insert: [$flop getName] into chain $chain ahead of [$next getName], clock [$clock_net getName]"
}
set handle [open $build/reports/scan_chains.txt w]
dict for {index entry} $lengths {
    puts $handle "$index [join $entry " "]"
}
close $handle

# Wires of the changed start nets
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1_insert: [dict size $changed] start nets lose their wires"

# Cells of the patch, for the fill stage
set handle [open $build/reports/patch_cells.txt w]
puts $handle [join $added "\n"]
close $handle

global_connect
write_db $build/2_insert.odb
