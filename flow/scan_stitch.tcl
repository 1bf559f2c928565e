# Scan chain stitching, sourced after global placement
#
# Scan flops of each clock are ordered along a serpentine over the core, in
# bands of the row pitch times eight, and cut into equal chains: sixteen on
# pix_clk and one on ring_clk. Each chain starts at its scan_in port and ends
# in a buffer that drives its scan_out port. SDFH has only QN, so every hop
# inverts and a chain of n flops passes data inverted when n is odd.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {8 * 0.270 * $dbu}]

# Clock of every scan flop, from the net on its clock pin back to the port
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
    return ""
}

set flops {pix_clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port_of $inst]
    if {![dict exists $flops $clock]} {
        error "scan_stitch: [$inst getName] is clocked by '$clock'"
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $clock [list $row $key $inst]
}

# Chains of each clock, in serpentine order
set chains {}
foreach {clock count first} {pix_clk 16 0 ring_clk 1 16} {
    set entries [dict get $flops $clock]
    set entries [lsort -integer -index 1 $entries]
    set entries [lsort -integer -index 0 $entries]
    set total [llength $entries]
    for {set chain 0} {$chain < $count} {incr chain} {
        set start [expr {$chain * $total / $count}]
        set end [expr {($chain + 1) * $total / $count - 1}]
        set members {}
        foreach entry [lrange $entries $start $end] {
            lappend members [lindex $entry 2]
        }
        dict set chains [expr {$first + $chain}] $members
    }
}

# Chain report for the shift simulation: index, clock, length, flops in order
set report [open $build/reports/scan_chains.txt w]
dict for {index members} $chains {
    puts $report "$index [expr {$index < 16 ? "pix_clk" : "ring_clk"}] [llength $members]"
}
close $report

# Stitching
# Synthesis leaves each scan_out driven by a buffer from a tie cell. The
# buffer stays as the port's driver and takes the chain's last flop instead.
dict for {index members} $chains {
    set scan_in [$block findNet "scan_in\[$index\]"]
    set scan_out [$block findNet "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no net for scan port $index"
    }
    set buffer ""
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_stitch: scan_out\[$index\] has no buffer driver"
    }

    set previous $scan_in
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_hop_[$flop getName]"]
            [$flop findITerm QN] connect $previous
        }
    }

    # The tie cell goes once the buffer no longer reads it.
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$tie_net getITerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    puts "scan_stitch: chain $index has [llength $members] flops"
}
