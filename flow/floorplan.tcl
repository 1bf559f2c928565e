# ITM floorplan

source flow/lib.tcl
load_design $build/1_synth.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Outline
# The core is held at the outline of the frozen RTL, 513 rows by 5,131 sites,
# so that a change of synthesis settings or an ECO netlist leaves the die
# where the SoC floorplan has it. The cell area is only reported.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_height [expr {513 * $row_height}]
set core_width [expr {5131 * $site_width}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
routing_layers
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# Macro row
# The macros stand flush with the north core edge in data-flow order. Their
# pins lie on the west edge in R0, so the first of each pair is mirrored and
# the two face a shared channel for their word registers and hold buffers.
proc find_macros {master {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set histogram [find_macros fakeregfile_128x64]
set zones [find_macros fakeram_256x64]
set luma [find_macros fakeram7_256x256 *luma*]
set rgb [find_macros fakeram7_256x256 *rgb*]
set curve [find_macros fakeram7_256x32]
if {[llength $histogram] != 1 || [llength $zones] != 1 || [llength $luma] != 2
        || [llength $rgb] != 2 || [llength $curve] != 1} {
    error "floorplan: expected 1 histogram, 1 zone, 2 luma, 2 RGB and 1 curve macro"
}
set row [list \
    [lindex $histogram 0] MY [lindex $zones 0] R0 \
    [lindex $luma 0] MY [lindex $luma 1] R0 \
    [lindex $rgb 0] MY [lindex $rgb 1] R0 \
    [lindex $curve 0] MY]

# Channels open where pins face each other (after an MY macro), and the
# curve macro faces the east edge. Each channel gets at least 10 um, and the
# rest of the width is shared by the number of pins that face into it.
proc signal_pins {inst} {
    set count 0
    foreach terminal [[$inst getMaster] getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

set macro_width 0.0
set facing {}
foreach {inst orientation} $row {
    set macro_width [expr {$macro_width + double([[$inst getMaster] getWidth]) / $dbu}]
    if {$orientation eq "MY"} {
        lappend facing [signal_pins $inst]
    } else {
        lset facing end [expr {[lindex $facing end] + [signal_pins $inst]}]
    }
}
set minimum_channel 10.0
set spare [expr {$core_width - $macro_width - [llength $facing] * $minimum_channel}]
if {$spare < 0} {
    error "floorplan: the macro row needs [expr {$macro_width + [llength $facing] * $minimum_channel}] um of $core_width um"
}
set channels {}
foreach count $facing {
    set share [expr {$minimum_channel + $spare * $count / [tcl::mathop::+ {*}$facing]}]
    lappend channels [expr {floor($share / $site_width) * $site_width}]
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
# place_macro puts the macro pins on the M4 tracks, so the row top is rounded
# down to their 48 nm pitch to stay inside the core.
set track_pitch 0.048
set x $core_left
set channel 0
foreach {inst orientation} $row {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set y [expr {floor(($core_top - $height) / $track_pitch) * $track_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "floorplan: %s (%s) %s at x %.3f" [$inst getName] [$master getName] $orientation $x]
    set x [expr {$x + $width}]
    if {$orientation eq "MY"} {
        set x [expr {$x + [lindex $channels $channel]}]
        incr channel
    }
}

# Macro keep-outs and taps
# Rows stop 2.16 um short of every macro, so that cells leave the M4 pins free.
set keep_out 2.16
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $keep_out -halo_width_y $keep_out

# Pins
source flow/pins.tcl

# Floorplan figures for the floorplan check
set handle [open $build/reports/floorplan.json w]
puts $handle [format {{"cell_area_um2": %.3f, "macro_area_um2": %.3f, "core_um": [%.3f, %.3f, %.3f, %.3f], "utilization": %.4f, "keep_out_um": %.3f}} \
    $cell_area $macro_area [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}] \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $keep_out]
close $handle

write_db $build/2_floorplan.odb
