# Port budget slacks of the block at one mode and corner, for handoff_constraints_check.py

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)

if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}
foreach file [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_$corner.lib]] {
    read_liberty $file
}
foreach master {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$master.lib
}

# The mode's own constraints are read on the database in OpenROAD, as
# sign-off reads them, since the helper leaves the SRAM clock pins out of the
# mean only there. The written ones are read by OpenSTA alone on the hand-off
# netlist, as the SoC reads them. The helper places the budgets when the
# constraints are read, so the parasitics come first on both sides.
if {$::env(CHECK_SIDE) eq "original"} {
    read_db $::env(CHECK_DATABASE)
} else {
    read_verilog $::env(CHECK_NETLIST)
    link_design itm
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Port groups
set pixel_scan_in {}
set pixel_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend pixel_scan_in "scan_in\[$chain\]"
    lappend pixel_scan_out "scan_out\[$chain\]"
}
set groups [list \
    video_in {vi_* pix_rst_n} video_out vo_* \
    ring_in {ring_in_* ring_rst_n} ring_out ring_out_* \
    pixel_scan_in $pixel_scan_in pixel_scan_out $pixel_scan_out \
    ring_scan_in {scan_in[16]} ring_scan_out {scan_out[16]}]

# Worst setup and hold slack of each port
foreach {group patterns} $groups {
    set direction [expr {[string match *_in $group] ? "-from" : "-to"}]
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        foreach {check side} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths $direction $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [$path slack] < $worst} {
                    set worst [$path slack]
                }
            }
            if {$worst eq ""} {
                puts "PORT_MISSING $group $name $check"
            } else {
                puts [format "PORT %s %s %s %.4f" $group $name $check [sta::time_sta_ui $worst]]
            }
        }
    }
}
puts "CHECK_DONE $corner"
