# Clock-pin slew at TT on the ECO's extracted wires, for flow/eco.tcl
#
# One corner is loaded, so slews are the typical corner's alone. Prints one
# ECO_SLEW line for each clock buffer that drives a register or SRAM clock
# pin over the limit, and ECO_SLEW_DONE with the count of such pins.

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $::env(LIB_DIR)
set limit $::env(ECO_CLOCK_SLEW)
foreach file [lsort [glob $libraries/asap7sc7p5t_*_TT.lib]] {
    read_liberty $file
}
foreach master {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/itm_flow.sdc
read_spef $::env(ECO_SPEF)

set checked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set worst 0.0
    foreach load [$net getITerms] {
        # Sinks only: register and SRAM clock pins, not the next buffer
        set load_master [[$load getInst] getMaster]
        if {[$load isOutputSignal] || !([$load_master isBlock]
                || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$load_master getName]])} {
            continue
        }
        set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set slew [get_property [get_pins $pin_name] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
        }
        incr checked
    }
    if {$worst > $limit} {
        puts [format "ECO_SLEW %s %s %s %.2f %s" [$net getName] [$inst getName] [[$inst getMaster] getName] $worst $worst_pin]
    }
}
puts "ECO_SLEW_DONE $checked"
