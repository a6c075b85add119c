source flow/load.tcl
read_views {slow fast}
read_db $::env(START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# The released database keeps its cells and wires. Only the fill goes, so that new cells find
# free sites near their loads, and the finish stage fills again.
remove_fillers
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# EDIT COMMANDS
# Each level's list of changes (eco/LEVEL_changes.tcl) is written with these. A new cell goes at
# the location of the instance or pin that it serves, and the legalizer then moves it to the
# nearest free site. Every net whose pins change loses its wires and is routed again.
set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched [$net getName]] < 0} {
        lappend ::touched [$net getName]
    }
}
# The database keeps a bit select in a name escaped, as the netlist gave it.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the released database"
    }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the released database"
    }
    return $net
}
proc pin_term {path} {
    set slash [string last / $path]
    set inst [find_inst [string range $path 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco: no pin $path"
    }
    return $iterm
}
proc new_net {name {type SIGNAL}} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType $type
    return $net
}

# Adds a cell beside the pin or instance named by near. Pins are given as {PIN NET} pairs.
proc add_cell {name master near pins} {
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        set target [expr {[string match _* $net] ? $net : [find_net $net]}]
        $iterm connect $target
        touch $target
    }
    if {[string first / $near] >= 0 && [$::block findInst [db_name $near]] eq "NULL"} {
        lassign [[pin_term $near] getAvgXY] found x y
    } else {
        set box [[find_inst $near] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Moves a pin from its net to another.
proc move_pin {path net} {
    set iterm [pin_term $path]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
    }
    $iterm disconnect
    set target [expr {[string match _* $net] ? $net : [find_net $net]}]
    $iterm connect $target
    touch $target
}

# Gives an existing cell another master of the same footprint class.
proc resize_cell {name master} {
    set inst [find_inst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL" || ![$inst swapMaster $cell]} {
        error "eco: $name cannot take $master"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            touch [$iterm getNet]
        }
    }
}

# The net of the first of these pins that the layout still has.
proc input_net {paths} {
    foreach path $paths {
        set slash [string last / $path]
        set inst [$::block findInst [db_name [string range $path 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "eco: none of $paths is in the layout"
}

proc tie_net {value name near} {
    set net [new_net ${name}_net]
    lassign [expr {$value ? $::tie_high : $::tie_low}] master pin
    add_cell $name $master $near [list $pin $net]
    return $net
}

# Cells left driving nothing go, back through their inputs. Registers and macros stay.
set removed {}
proc remove_dead {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || [[$driver getMaster] isBlock] || [regexp {^(DFF|SDF|ICG)} [[$driver getMaster] getName]]} continue
        set busy 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set busy 1
            }
        }
        if {$busy} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                touch $input
                lappend queue $input
            }
        }
        lappend ::removed [$driver getName]
        odb::dbInst_destroy $driver
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
    }
}

source $::env(CHANGES)

# PLACEMENT OF NEW CELLS
# Released cells are locked around the legalizer, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name] || [dict get $released $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $released [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect
check_supplies

# ECO_PLACED=FILE writes the placed edit there and stops, for a quick look ahead of routing.
if {[info exists ::env(ECO_PLACED)]} {
    write_db $::env(ECO_PLACED)
    exit
}

# ROUTING
# The detailed router, run on the released wires, stopped with DRT-1231 (a pin without access
# point) on nets far from any change: u_lane1/u_rx_aligner/eb_push_data[30]_reg/SE in the
# partition and u_log_b/queue[1][46]_reg/SI at the top, 45 and 16 minutes in. Every signal wire
# is therefore taken off, and the level is routed again from the global routes, which keep every
# unchanged net's guides. Cells stay where release 1.0 placed them.
global_route -end_incremental -congestion_report_file $out/5_edit_congestion.rpt
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
detailed_route -output_drc $out/5_edit_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_end_iteration -verbose 1

set violations 0
if {[file exists $out/5_edit_drc.rpt]} {
    set handle [open $out/5_edit_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
if {[check_antennas -report_file $out/5_edit_antennas.rpt]} {
    repair_antennas -jumper_only
    detailed_route -output_drc $out/5_edit_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    check_antennas -report_file $out/5_edit_antennas.rpt
}

# RECORD
set report [open $out/5_edit_changes.rpt w]
puts $report "cells added or resized: [llength $changed]"
foreach name [lsort $changed] {
    puts $report "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $report "cells removed: [llength $removed]"
foreach name [lsort $removed] {
    puts $report "  $name"
}
puts $report "nets with changed pins: [llength $touched]"
foreach name [lsort $touched] {
    puts $report "  $name"
}
puts $report "signal and clock nets routed again from their global routes: $rerouted"
puts $report "DRC violations after detailed route: $violations"
close $report
puts [read [open $out/5_edit_changes.rpt]]
if {$violations} {
    error "eco: $violations DRC violations after the edit's detailed route"
}
write_db $out/5_edit.odb
