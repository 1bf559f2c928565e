# Global-route congestion map
#
# Reads the global router's usage and capacity per tile and layer from the
# global-route database and writes them as CSV for scripts/congestion_map.py:
# one row per tile with the sums over the signal layers and the fullest layer.

source flow/lib.tcl
load_design $build/5_1_grt.odb
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion map: the database holds no global-route grid"
}
set tech [ord::get_db_tech]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set dbu [$block getDbUnitsPerMicron]
set output $build/reports/congestion.csv
set handle [open $output w]
puts $handle "x_um,y_um,usage,capacity,worst_layer,worst_ratio"
for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
        set usage 0
        set capacity 0
        set worst_layer ""
        set worst_ratio 0.0
        foreach layer $layers {
            set layer_capacity [$grid getCapacity $layer $i $j]
            set layer_usage [$grid getUsage $layer $i $j]
            set usage [expr {$usage + $layer_usage}]
            set capacity [expr {$capacity + $layer_capacity}]
            if {$layer_capacity > 0} {
                set ratio [expr {double($layer_usage) / $layer_capacity}]
                if {$ratio > $worst_ratio} {
                    set worst_ratio $ratio
                    set worst_layer [$layer getName]
                }
            }
        }
        puts $handle [format "%.3f,%.3f,%g,%g,%s,%.4f" \
            [expr {double([lindex $xs $i]) / $dbu}] [expr {double([lindex $ys $j]) / $dbu}] \
            $usage $capacity $worst_layer $worst_ratio]
    }
}
close $handle
puts "congestion map: [llength $xs] by [llength $ys] tiles in $output"
