# Clock arrivals of one corner on a built tree, for clock_tree_check.py

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set libraries $::env(LIB_DIR)
set work $::env(CLOCK_WORK)

foreach file [lsort [glob $libraries/asap7sc7p5t_*_$corner.lib]] {
    read_liberty $file
}
foreach master {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(CLOCK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Routed wires are extracted; an unrouted database gets the flow's estimates,
# clock nets on M5 as in flow/lib.tcl.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# The timer sees extracted wires only through a SPEF read back, so the
# extraction is written out and read again.
if {$::env(CLOCK_PARASITICS) eq "extract"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join $work clock_tree_$corner.spef]
    write_spef $spef
    read_spef $spef
} elseif {$::env(CLOCK_PARASITICS) eq "global"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# The derates of the constraints stay set: late arrivals carry the late
# derate and early arrivals the early one.
set record [open [file join $work arrivals_$corner.txt] w]
puts $record "CORNER\t$corner"

# Sinks
# Registers on the rising edge of pix_clk, and the SRAM clock pins
set sinks [dict create]
foreach pin [all_registers -clock_pins -rise_clock pix_clk] {
    dict set sinks [get_full_name $pin] register
}
foreach pin [all_registers -clock_pins -fall_clock pix_clk] {
    puts $record "FALL_SINK\t[get_full_name $pin]"
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                dict set sinks [get_full_name $pin] sram
            }
        }
    }
}

# Arrival of the transition that a rising edge at the port brings to a pin
proc arrival {pin parity} {
    set edge [expr {$parity ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    foreach value [list $late $early] {
        if {![string is double -strict $value] || abs($value) > 1e20} {
            return {}
        }
    }
    return [list $late $early]
}

# Tree from the port down
# Each driver pin and each sink is written with the driver pin above it, so
# that the common path of any two sinks can be found from the record.
set port [sta::get_port_pin_error pin pix_clk]
set root [get_full_name $port]
set times [arrival $port 0]
if {$times eq ""} {
    puts $record "UNTIMED\t$root"
    set times {0 0}
}
puts $record "DRIVER\t$root\t-\t0\t[join $times \t]"
set queue [list [list $port 0]]
set reached [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry driver parity
    set driver_name [get_full_name $driver]
    if {$driver eq $port} {
        set net [get_nets [[[[ord::get_db_block] findBTerm pix_clk] getNet] getName]]
    } else {
        set net [get_nets -of_objects $driver]
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $sinks $name]} {
            set times [arrival $load $parity]
            if {$times eq ""} {
                puts $record "UNTIMED\t$name"
                continue
            }
            dict set reached $name 1
            puts $record "SINK\t$name\t$driver_name\t[dict get $sinks $name]\t$parity\t[join $times \t]"
            continue
        }
        set cell [get_cells -of_objects $load]
        set lib_cell [get_lib_cells -of_objects $cell]
        set inverter [get_property $lib_cell is_inverter]
        if {![get_property $lib_cell is_buffer] && !$inverter} {
            puts $record "OTHER_LOAD\t$name\t[get_name $lib_cell]"
            continue
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set output_parity [expr {$parity ^ $inverter}]
        set times [arrival $output $output_parity]
        if {$times eq ""} {
            puts $record "UNTIMED\t[get_full_name $output]"
            continue
        }
        puts $record "DRIVER\t[get_full_name $output]\t$driver_name\t$output_parity\t[join $times \t]"
        lappend queue [list $output $output_parity]
    }
}

# Every sink must hang on the traced tree.
dict for {name kind} $sinks {
    if {![dict exists $reached $name]} {
        puts $record "UNREACHED\t$name\t$kind"
    }
}
puts $record "END"
close $record

# Path-based skew of the timer, with common-path pessimism removed
# (its -clocks option fails in this release, so every clock is reported)
report_clock_skew -digits 1 > [file join $work skew_setup_$corner.txt]
report_clock_skew -hold -digits 1 > [file join $work skew_hold_$corner.txt]
