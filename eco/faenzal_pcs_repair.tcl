# The top's ECO repair: eco/repair.tcl, with release 1.0's cells locked in place while the
# resizer runs. At the top the repair is hold buffers only, and the resizer's hold repair
# legalized the whole level on its own (21,399 cells) and moved a released cell (_0741_), which
# the repair stage then refused. The partition's repair widens released cells in place, so it
# runs eco/repair.tcl as it is.
rename repair_timing eco_repair_timing_unlocked
proc repair_timing {args} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $locked] released cells locked for repair_timing $args"
    set status [catch {eco_repair_timing_unlocked {*}$args} result options]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return -options $options $result
}
source eco/repair.tcl
