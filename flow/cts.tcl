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

# Branch buffers onto their loads
# The builder puts its branch points on a grid over the whole core, and
# those that fall on the macro row are pushed to the nearest free site. On
# release 1.0's placement the west half's lower levels landed at x = 82 um,
# 85 to 110 um from leaves at the west edge, and those leaves came about
# 60 ps later than the rest. Each branch buffer is moved to the centre of its
# loads, the deepest first, so that every level stands over the level below
# it. A buffer with one load is a repeater on a long wire and stays.
set depths {}
set frontier [list [list [[$block findBTerm pix_clk] getNet] 0]]
while {[llength $frontier] > 0} {
    set frontier [lassign $frontier entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $clock_buffers} {
            continue
        }
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL"} {
            lappend depths [list $inst [expr {$depth + 1}] $output_net]
            lappend frontier [list $output_net [expr {$depth + 1}]]
        }
    }
}
set moved 0
foreach entry [lsort -integer -decreasing -index 1 $depths] {
    lassign $entry inst depth net
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set branch [expr {[llength $loads] > 1}]
    foreach load $loads {
        if {[[$load getMaster] getName] ni $clock_buffers} {
            set branch 0
        }
    }
    if {!$branch} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        set box [$load getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    incr moved
}
puts "cts: $moved branch buffers of pix_clk moved to the centre of their loads"

# SRAM clock pins onto the register tree
# Each SRAM clock pin gets a leaf buffer of its own, placed at the pin and fed
# from the branch buffer nearest to it among those that feed register
# leaves, so that it sits at the registers' depth. A pin loads its buffer
# with 25 fF, twice a register leaf's 24 flip-flops, so the buffer is a
# BUFx12f. Hung straight on a register leaf, the two clock pins of the
# histogram register file and their wire took that leaf's slew to 80.8 ps at
# TT (run r06), over the 60 ps limit.
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaf_parents [dict create]
foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] ni $clock_buffers} {
        continue
    }
    set net [[$candidate findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach load [$net getITerms] {
        set load_master [[[$load getInst] getMaster] getName]
        if {[string match SDFH* $load_master] || [string match DFF* $load_master]} {
            set parent_net [[$candidate findITerm A] getNet]
            foreach driver [$parent_net getITerms] {
                if {[$driver isOutputSignal]} {
                    dict set leaf_parents [[$driver getInst] getName] [$driver getInst]
                }
            }
            break
        }
    }
}
set macro_index 0
foreach entry $macro_clock_pins {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach candidate [dict values $leaf_parents] {
        set box [$candidate getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "cts: no branch buffer above the register leaves"
    }
    set parent_net [[$best findITerm Y] getNet]
    set buffer_name "clkbuf_macro_${macro_index}_pix_clk"
    set net_name "clknet_macro_${macro_index}_pix_clk"
    incr macro_index
    set buffer [odb::dbInst_create $block $macro_buffer_master $buffer_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $buffer_name, fed from\
        [$parent_net getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/itm_flow.sdc
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Timing repair
# Hold is repaired at the fast corner with a margin for the difference
# between placement estimates and extracted wires. A 25 ps margin here put
# 10,348 endpoints under repair, nearly every scan input, and stopped at
# 11,002 buffers with -47.6 ps left (RSZ-0064), so the margin stays at 10 ps
# and the last hold misses on extracted wires are mended by the ECO stage.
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
