# Pin regions by interface, derived from the floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set band_top [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
set band_top [expr {$band_top - 2.0}]
set corner_top [expr {$core_bottom + 4.0}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# The video ports stay in the datapath band below the macro row, with the
# pixel clock and reset under them at the southwest corner. Scan takes the
# west half of the south edge and the ring the east half.
set_io_pin_constraint -pin_names [port_names {pix_clk pix_rst_n}] -region left:$core_bottom-$corner_top
set_io_pin_constraint -pin_names [port_names vi_*] -region left:[expr {$corner_top + 1.0}]-$band_top
set_io_pin_constraint -pin_names [port_names vo_*] -region right:$core_bottom-$band_top
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:[expr {$core_left + 4.0}]-[expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {ring_*}] -region bottom:[expr {$die_width / 2 + 1.0}]-[expr {$die_width - 4.0}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0.5 -min_distance 0.2
