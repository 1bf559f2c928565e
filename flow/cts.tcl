# ITM clock tree

source flow/lib.tcl
load_design $build/3_place.odb
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# before the registers around them. Their clock pins leave the net here and
# join the register tree's nearest leaf net afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins held apart"

# Tree
# Clock buffers are drive 4 and above. SLVT gives the shortest insertion
# from the southwest corner, and its share counts against the SLVT limit.
# The builder's dummy loads are INVx3 cells, below the clock cells' minimum
# drive, so they are left out.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
repair_clock_inverters
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load \
    -repair_clock_nets

# SRAM clock pins onto the register tree
foreach entry $macro_clock_pins {
    lassign $entry iterm root_net
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] getName] ni $clock_buffers} {
            continue
        }
        set output [$candidate findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set leaf 0
        foreach load [$net getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]] || [string match DFF* [[[$load getInst] getMaster] getName]]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            continue
        }
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "cts: no leaf net for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/itm_flow.sdc
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Timing repair
# Hold is repaired at the fast corner with a margin for the difference
# between placement estimates and extracted wires.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

report_clock_skew
report_clock_latency
stage_report 4_cts
write_db $build/4_cts.odb
