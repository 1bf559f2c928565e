# Scan flop replacement, sourced after the floorplan
#
# Every DFFHQN register becomes the SDFH flop of the same drive, keeping its
# name and its D, CLK and QN nets, with SE on scan_en. Synchronizer stages
# stay plain flops, so that no chain starts or ends on one and the crossing
# structure is unchanged.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[string match "*_sync.*" $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for [$master getName]"
    }

    # Nets of the old flop
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    # Scan flop in its place
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    if {$status ne "NONE"} {
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "scan_swap: $swapped flops replaced, $kept synchronizer stages kept"
global_connect
