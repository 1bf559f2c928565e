# Port timing and pins of the routed block at one corner, for handoff_check.py

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)

suppress_message STA 1212
foreach file [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_$corner.lib]] {
    read_liberty $file
}
foreach master {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(CHECK_DATABASE)

# Constraints as the model's, with the loads kept
# The clocks lose their driving cell, as in the model constraints, and every
# port delay is set again below, from the clock's edge at its port.
set handle [open $::env(CHECK_SDC)]
set constraints [read $handle]
close $handle
if {![regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]} {
    error "$::env(CHECK_SDC) has no driving cell on all inputs"
}
if {![regsub -all -line {^set_(input|output)_delay .*$} $constraints {} constraints]} {
    error "$::env(CHECK_SDC) has no port delays"
}
set handle [open $::env(CHECK_WORK)/itm_func_check.sdc w]
puts -nonewline $handle $constraints
close $handle
set ::clock_tree_built 1
read_sdc $::env(CHECK_WORK)/itm_func_check.sdc

# The parasitics come after the loads, which are otherwise left out.
read_spef $::env(CHECK_SPEF)

# The model holds neither derates nor uncertainty.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set groups {
    pix_clk {vi_* pix_rst_n} vo_*
    ring_clk {ring_in_* ring_rst_n} ring_out_*
}
foreach {clock inputs outputs} $groups {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
}

# Setup and hold of each input, from the worst path of each edge
foreach {clock inputs outputs} $groups {
    set period [[sta::find_clock $clock] period]
    foreach port [get_ports $inputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set worst ""
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                                 -group_path_count 1000 -endpoint_path_count 1] {
                    if {![$end is_check] || [get_name [$end target_clk]] ne $clock} {
                        continue
                    }
                    set arrival [$end data_arrival_time]
                    set required [$end data_required_time]
                    if {$check eq "setup"} {
                        set value [expr {$arrival - $required + $period}]
                    } else {
                        set value [expr {$required - $arrival}]
                    }
                    if {$worst eq "" || $value > $worst} {
                        set worst $value
                    }
                }
                if {$worst eq ""} {
                    puts "BLOCK_MISSING $name $clock $check $edge"
                } else {
                    puts [format "BLOCK_INPUT %s %s %s %s %.4f" $name $clock $check $edge [sta::time_sta_ui $worst]]
                }
            }
        }
    }

    # Clock-to-output of each output at its load
    foreach port [get_ports $outputs] {
        set name [get_full_name $port]
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] != 1 || ![$ends is_output_delay]} {
                puts "BLOCK_MISSING $name $clock output $edge"
                continue
            }
            puts [format "BLOCK_OUTPUT %s %s %s %.4f %.4f" $name $clock $edge \
                      [sta::time_sta_ui [$ends data_arrival_time]] $load]
        }
    }
}

# Outline and pins as routed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}
}
puts "BLOCK_DIE [microns [$block getDieArea]]"
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts "BLOCK_PIN [$bterm getName] [[$box getTechLayer] getName] [microns $box]"
            }
        }
    } else {
        # Supply pins are the straps on the top supply layer.
        set net [$bterm getNet]
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    puts "BLOCK_SUPPLY [$bterm getName] [[$box getTechLayer] getName] [microns $box]"
                }
            }
        }
    }
}
puts "BLOCK_DONE $corner"
