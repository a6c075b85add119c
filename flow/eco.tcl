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
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# TOP TREE AGAINST THE PARTITIONS
# The tree stage balances the top's registers against the partitions' on estimated wires. Once
# extracted, the top's tree of r05 came out 35 to 60 ps early (top registers at 499 ps mean,
# the partitions' at 535 to 558 ps, in flat timing at SS), and the MAC inputs into the late
# partitions missed hold. Delay buffers go in at the root of the early side until the means at
# the slow corner are within 10 ps or change order. A mean is taken midway between early and
# late arrival, and a partition's is its pin's plus the midpoint of its view's clock tree path.
proc mean_arrival {pins clock} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set total [expr {$total + [sta::time_sta_ui [dict get $arrivals $clock slow]]}]
    }
    return [expr {$total / [llength $pins]}]
}
proc view_tree_delay {block_name port} {
    set handle [open [block_view $block_name _slow.lib]]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$port\")" $text]
    set found {}
    foreach kind {min max} {
        if {$start < 0 || ![regexp -start $start "timing_type : ${kind}_clock_tree_path;\[^v\]*values\\(\"(\[0-9.\]+)\"" $text -> value]} {
            error "eco: the $block_name view gives no ${kind}_clock_tree_path for $port"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: [$net getName] has no driver"
}
proc delay_loads {net loads name} {
    set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_root_buffer] $name]
    set delayed [odb::dbNet_create $::block ${name}_net]
    $delayed setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    set box [[[lindex $loads 0] getInst] getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
}
set balance_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    set trunk_buffer [$block findInst [$net getName]_trunk_buffer]
    if {$trunk_buffer eq "NULL"} continue
    set taps {}
    set partition_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne [$port getName]} continue
            lappend taps [driver_of [$iterm getNet]]
            lappend partition_pins [get_pins [$inst getName]/[$port getName]]
        }
    }
    if {![llength $partition_pins]} continue
    set clock [lindex [get_property [lindex $partition_pins 0] clocks] 0]
    set registers [lmap pin [all_registers -clock $clock -clock_pins] {expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? [continue] : $pin}}]
    if {![llength $registers]} continue
    set inside [view_tree_delay [lindex $blocks 0] [$port getName]]
    set name [get_name $clock]
    set top_early {}
    for {set round 0} {$round < 6} {incr round} {
        set partition_mean [expr {[mean_arrival $partition_pins $name] + $inside}]
        set top_mean [mean_arrival $registers $name]
        puts [format "eco: %s registers at %.1f ps, partition registers at about %.1f ps" $name $top_mean $partition_mean]
        if {$top_early eq ""} {
            set top_early [expr {$top_mean < $partition_mean}]
        }
        if {abs($top_mean - $partition_mean) <= 10.0 || ($top_mean < $partition_mean) != $top_early} break
        if {$top_early} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_buffer ? $iterm : [continue]}}]
            delay_loads $net $loads [$net getName]_top_delay_eco_$round
        } else {
            foreach tap $taps {
                set input [$tap findITerm A]
                delay_loads [$input getNet] [list $input] [$tap getName]_delay_eco_$round
            }
        }
        incr balance_buffers
        global_connect
    }
}

set slew_misses [sta::max_slew_violation_count]
set hold_modes [hold_misses]
puts "eco: $balance_buffers balancing steps, $slew_misses slew violations, hold missed in $hold_modes modes"

# Setup in the modes that the level's settings name, on the extracted wires. At the top of r08
# the mbist mode's MAC inputs came out 4.6 ps short after the balancing above.
set setup_modes_missed {}
if {[info exists setup_modes]} {
    foreach mode [concat func $setup_modes] {
        read_constraints $mode
        if {[worst_slack -max] < 0} {
            lappend setup_modes_missed $mode
        }
    }
    read_constraints func
    puts "eco: setup missed in [llength $setup_modes_missed] modes: $setup_modes_missed"
}

# The repair runs where the extracted wires show misses that the global routes hid (hold at FF
# into the partitions' MAC pins, long nets to all four partitions at the top). ECO_REPAIR=0
# leaves the database as routed and only reports.
if {(!$balance_buffers && !$slew_misses && !$hold_modes && ![llength $setup_modes_missed]) || ([info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR))} {
    exit
}

# REPAIR
# The resizer works from the extracted parasitics, and estimates only the nets it changes. As at
# placement, the mode ports' trees are repaired with their case analysis lifted. Only new and
# resized cells may move, so every other cell is locked around the legalizer.
unset_case_analysis [get_ports {scan_en scan_mode mbist_mode}]
repair_design -slew_margin 25
foreach mode $setup_modes_missed {
    read_constraints $mode
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -verbose
}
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
global_route -end_incremental -congestion_report_file $out/5_eco_congestion.rpt
global_connect
check_placement -verbose
check_supplies

# The detailed router, given back only the changed nets, crashed on the partition of r06
# (checkConnectivity break on cfg_tpl_wdata[10], then a segmentation fault). Every
# signal wire is therefore taken off, and the block is routed again from its guides, which the
# incremental global route kept for every unchanged net.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [llength $changed] new or resized cells, $rerouted nets routed again from their guides"
detailed_route -output_drc $out/5_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set handle [open $out/5_eco_drc.rpt]
puts "eco: [regexp -all -line {^\s*violation type:} [read $handle]] DRC violations after detailed route"
close $handle
if {[check_antennas -report_file $out/5_eco_antennas.rpt]} {
    repair_antennas -jumper_only
    detailed_route -output_drc $out/5_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    check_antennas -report_file $out/5_eco_antennas.rpt
}

write_stage 5_eco
