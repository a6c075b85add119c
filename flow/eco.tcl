source flow/load.tcl
read_views {slow fast}
read_design 5_route.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# The checkpoint is written ahead of the extraction, which drops the router's patches. A repair
# writes it again.
write_stage 5_eco

# PARASITICS
# The routed wires are extracted, and the constraints are read once the parasitics are in, since
# they measure clock arrivals as they are read.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_eco_routed.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/5_eco_routed.spef
}
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $out/5_eco_routed.spef
}

# VIOLATIONS ON THE ROUTED DATABASE
# Hold in every mode that shares the functional clocks, and slew, on extracted parasitics.
proc hold_misses {} {
    set misses 0
    foreach mode {func mbist scan_capture} {
        read_constraints $mode
        if {[worst_slack -min] < 0} {
            incr misses
        }
    }
    read_constraints func
    return $misses
}
set block [ord::get_db_block]
set slew_misses [sta::max_slew_violation_count]
set hold_modes [hold_misses]
puts "eco: $slew_misses slew violations, hold missed in $hold_modes modes"

# The repair runs where the extracted wires show misses that the global routes hid (hold at FF
# into the partitions' MAC pins, long nets to all four partitions at the top). ECO_REPAIR=0
# leaves the database as routed and only reports.
if {(!$slew_misses && !$hold_modes) || ([info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR))} {
    exit
}

# REPAIR
# The resizer works from the extracted parasitics, and estimates only the nets it changes. As at
# placement, the mode ports' trees are repaired with their case analysis lifted. Only new and
# resized cells may move, so every other cell is locked around the legalizer. The wires of each
# net at a changed cell are taken off and routed again.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode mbist_mode}]
repair_design -slew_margin 25
read_constraints
repair_hold

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $out/5_eco_congestion.rpt
global_connect
check_placement -verbose
check_supplies

detailed_route -output_drc $out/5_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set handle [open $out/5_eco_drc.rpt]
puts "eco: [regexp -all -line {^\s*violation type:} [read $handle]] DRC violations after detailed route"
close $handle

write_stage 5_eco
