# Extraction of a routed database for flow/eco.tcl, in a session of its own
#
# Extraction rewrites the wires' encoding in the database it works on, and
# the router and the GDS writer then see rule breaks that the routed wires
# did not have (run r07). The ECO therefore extracts here and reads the SPEF
# in its own session. The cut resistances are the platform's, read from its
# RC script.

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ECO_DATABASE)
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via ohms_k]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$ohms_k * 1000.0}]
    }
}
close $handle
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
puts "ECO_EXTRACT_DONE"
