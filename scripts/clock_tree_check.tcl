# Clock latency and skew of one corner on a built tree, for clock_tree_check.py

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set libraries $::env(LIB_DIR)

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

# Routed wires are extracted; an unrouted database gets placement estimates.
source $platform/setRC.tcl
# The timer sees extracted wires only through a SPEF read back, so the
# extraction is written out and read again.
if {$::env(CLOCK_PARASITICS) eq "extract"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join $::env(CLOCK_WORK) clock_tree_$corner.spef]
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Latency is judged without the derates, as the corner gives it.
unset_timing_derate

# Rising-edge arrival at every sink of the pixel clock, SRAM clock pins included
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}

set count 0
set earliest 1e30
set latest -1e30
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "pix_clk"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
        puts "CLOCK_SINK_UNTIMED [get_full_name $pin]"
        continue
    }
    incr count
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
}
puts [format "CLOCK_RESULT corner %s sinks %d latest_ps %.1f earliest_ps %.1f skew_ps %.1f" \
    $corner $count $latest $earliest [expr {$latest - $earliest}]]
