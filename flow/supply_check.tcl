# Supply pin check at the end of placement

# Every supply pin, those of the cells that placement added too, must be on
# its net.
global_connect
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose > 0} {
    error "place: $loose supply pins are on no net"
}
