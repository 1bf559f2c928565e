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
# Each macro gets a leaf buffer of its own, placed at its clock pins and fed
# from the net that feeds the nearest register leaf, so that its clock pins
# sit at the registers' depth. Hung straight on a register leaf, the two
# clock pins of the histogram register file and their wire took that leaf's
# slew to 80.8 ps at TT (run r06), over the 60 ps limit.
set macro_buffer BUFx8_ASAP7_75t_SL
set macro_buffer_master [[ord::get_db] findMaster $macro_buffer]
set macro_pins_by_inst [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm root_net
    dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
}
set register_leaves {}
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
            lappend register_leaves $candidate
            break
        }
    }
}
set macro_index 0
dict for {inst_name iterms} $macro_pins_by_inst {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set best ""
    set best_distance 1e30
    foreach candidate $register_leaves {
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf for $inst_name"
    }
    set parent_net [[$best findITerm A] getNet]
    set buffer_name "clkbuf_macro_${macro_index}_pix_clk"
    set net_name "clknet_macro_${macro_index}_pix_clk"
    incr macro_index
    set buffer [odb::dbInst_create $block $macro_buffer_master $buffer_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: $inst_name on $buffer_name, fed from [$parent_net getName] beside [$best getName]"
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
