# Router markers in a DRC report of detailed_route
#
# Returns the number of markers in the report that detailed_route wrote with
# -output_drc. A missing report is an error, never a count of 0.
proc route_markers {report} {
    if {![file exists $report]} {
        error "route markers: the report $report is missing"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    return [regexp -all -line {^violation type:} $text]
}

# Run on its own (openroad -no_init -exit flow/route_markers.tcl), it checks
# the report named by ROUTE_REPORT and fails on any marker.
if {[info exists ::env(ROUTE_REPORT)] && ![info exists ::build]} {
    set count [route_markers $::env(ROUTE_REPORT)]
    if {$count > 0} {
        error "route markers: $count in $::env(ROUTE_REPORT)"
    }
    puts "route markers: 0 in $::env(ROUTE_REPORT)"
}
