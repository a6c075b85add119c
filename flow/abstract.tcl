source flow/load.tcl
set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $out}]
read_views $corner
read_design final.odb

# The timing view counts a driving cell on the clock port into every arc, so this session
# reads the constraints without one. The top's constraints set their driving cell whatever the
# flag says, so the command does nothing while they are read. The early derate on the
# partition views is a margin of the top's hold repair and stays out of the top's view. The
# clocks are propagated through the built tree.
set ::timing_model_view 1
set ::clock_tree_built 1
unset -nocomplain block_early_derate
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
read_spef $out/final.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ABSTRACT
# Every occupied layer is closed over the whole block, except the M6 bands that the partition
# reserves for the top: its own M6 obstructions mark them, and they stay open in the abstract.
if {$corner eq "slow" && ![info exists reserved_layer]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
} elseif {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef.full
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $reserved_layer} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    set open_rects {}
    set y [$die yMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band low high
        if {$low > $y} {
            lappend open_rects [format "      RECT %.3f %.3f %.3f %.3f ;" \
                [expr {double([$die xMin]) / $dbu}] [expr {double($y) / $dbu}] \
                [expr {double([$die xMax]) / $dbu}] [expr {double($low) / $dbu}]]
        }
        set y [expr {max($y, $high)}]
    }
    if {$y < [$die yMax]} {
        lappend open_rects [format "      RECT %.3f %.3f %.3f %.3f ;" \
            [expr {double([$die xMin]) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }

    set source [open $views/$design.lef.full]
    set lines [split [read $source] "\n"]
    close $source
    set result {}
    set in_obs 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            lappend result $line
            if {$layer eq $reserved_layer} {
                lappend result {*}$open_rects
            }
            continue
        }
        if {$in_obs && $layer eq $reserved_layer && [regexp {^\s*RECT} $line]} continue
        lappend result $line
    }
    set handle [open $views/$design.lef w]
    puts -nonewline $handle [join $result "\n"]
    close $handle
    file delete $views/$design.lef.full
}
