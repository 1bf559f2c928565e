# Shared setup of the OpenROAD stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set libraries $::env(LIB_DIR)
set macro_masters {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}

# Timing views
# The slow corner drives setup repair and the fast one hold repair. The SRAMs
# have a typical view only, which both corners take.
suppress_message STA 1212
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach file [lsort [glob $libraries/asap7sc7p5t_*_$suffix.lib]] {
        read_liberty -corner $corner $file
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

# Design loading
# A stage starts from the previous stage's database, the floorplan from the
# synthesized netlist.
proc load_design {source} {
    global platform macro_masters libraries
    if {[file extension $source] eq ".odb"} {
        read_db $source
    } else {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
        read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        foreach master $macro_masters {
            read_lef $platform/lef/$master.lef
        }
        read_verilog $source
        link_design itm
    }
    read_sdc constraints/itm_flow.sdc

    # Cells that the flow must not choose
    set dont_use {}
    set handle [open $libraries/dont_use.txt]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] ne ""} {
            lappend dont_use [lindex [split $line "\t"] 0]
        }
    }
    close $handle
    set_dont_use $dont_use

    # Parasitics estimate
    # Clock nets are estimated on M5, whose resistance is well below the
    # platform's blended clock value.
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5

    if {[file extension $source] eq ".odb"} {
        routing_layers
    }
}

# Routing layers, once the tracks exist
# Signals stay on M2 to M7, since M8 and M9 carry the supply mesh.
proc routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}

# Stage bookkeeping
file mkdir $build/reports
proc stage_report {stage} {
    global build
    set report $build/reports/$stage.txt
    report_worst_slack -max -digits 1 > $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_design_area >> $report
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
    puts [exec cat $report]
}
