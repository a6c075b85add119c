source flow/load.tcl

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

# TARGETS
# From the statement of work (Targets) and Faenzal-PCS architecture (Floorplan).
set target_utilization 52.0
set utilization_tolerance 4.0
set max_chain_length 400
set top_layers {pcs_port M6 faenzal_pcs M7}
set reserved_share [expr {1.0 / 3.0}]
set max_channel 12.0
set top_outline_height 125.0
set planned_channel 10.0

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/3_place.odb"}]
if {[catch {
    read_views
    read_db $database
    read_constraints
} message]} {
    verdict database 0 "cannot read $database: $message"
    exit 1
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set percent [expr {100.0 * $used / $core_area}]
if {$design eq "pcs_port"} {
    # The floorplan leaves room for what the tree and the repairs add, so the placed cells are
    # judged grown by the flow's own factor.
    set grown [expr {$percent * $cell_growth}]
    verdict utilization [expr {abs($grown - $target_utilization) <= $utilization_tolerance}] \
        [format "%.1f%% of the core, %.1f%% grown by %.3f (target %.0f%% +/- %.0f)" $percent $grown $cell_growth $target_utilization $utilization_tolerance]
    verdict utilization_setting [expr {abs(100.0 * $utilization - $target_utilization) < 0.01}] "flow setting [expr {100.0 * $utilization}]%"
} else {
    # The top is set by the row of partitions and the strip above them, with plain channels.
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "pcs_port"} {
            lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set edges [lsort -integer -index 0 $edges]
    set widest 0.0
    for {set index 1} {$index < [llength $edges]} {incr index} {
        set widest [expr {max($widest, [um [expr {[lindex $edges $index 0] - [lindex $edges [expr {$index - 1}] 1]}]])}]
    }
    verdict channels [expr {[llength $edges] == 4 && $widest <= $max_channel}] [format "4 partitions in a row, widest channel %.2f um" $widest]
    # The plan's width of about 584 um rests on the first partition estimate (136 um wide). Its
    # rule, four partitions in a row with 10 um channels, gives the width from the partition as
    # built.
    set top_outline_width [expr {4 * [um [[$db findMaster pcs_port] getWidth]] + 3 * $planned_channel + 2 * [um [expr {[$core xMin] - [$die xMin]}]]}]
    verdict outline [expr {abs([um [$die dx]] - $top_outline_width) < 0.05 * $top_outline_width && abs([um [$die dy]] - $top_outline_height) < 0.05 * $top_outline_height}] \
        [format "die %.1f x %.1f um (planned about %.0f x %.0f), %.1f%% of the core used" [um [$die dx]] [um [$die dy]] $top_outline_width $top_outline_height $percent]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set orientation [$macro getOrient]
    verdict orientation/$name [expr {$orientation in {R0 MY}}] $orientation
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict inside/$name $inside "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Keep-outs: the halo around each macro holds no other macro and no standard cell.
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set low_x [expr {[$box xMin] - $halo}]
    set low_y [expr {[$box yMin] - $halo}]
    set high_x [expr {[$box xMax] + $halo}]
    set high_y [expr {[$box yMax] + $halo}]
    set intruders {}
    foreach inst [$block getInsts] {
        if {$inst eq $macro} continue
        set other [$inst getBBox]
        if {[$other xMin] < $high_x && [$other xMax] > $low_x && [$other yMin] < $high_y && [$other yMax] > $low_y} {
            lappend intruders [$inst getName]
        }
    }
    verdict keepout/[$macro getName] [expr {![llength $intruders]}] \
        [expr {[llength $intruders] ? "[llength $intruders] instances inside, [lrange $intruders 0 4]" : "clear"}]
}

# Macro sides from the data flow.
proc side_of {box} {
    set near [expr {round(0.5 * $::dbu)}]
    set sides {}
    if {[$box yMin] - [$::core yMin] < $near} { lappend sides south }
    if {[$box xMin] - [$::core xMin] < $near} { lappend sides west }
    if {[$::core xMax] - [$box xMax] < $near} { lappend sides east }
    return $sides
}
if {$design eq "pcs_port"} {
    foreach macro $macros {
        set master [[$macro getMaster] getName]
        set box [$macro getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
        if {$master eq "fakeram7_256x32"} {
            verdict place/[$macro getName] [expr {"south" in [side_of $box] && abs($centre - $middle) < 0.1 * [$core dx]}] \
                "replay SRAM at the middle of the south edge"
        } elseif {$master eq "fakeregfile_32x46"} {
            set lane [expr {$centre < $middle ? 0 : 1}]
            set want [expr {$lane ? {east R0} : {west MY}}]
            set ok [expr {[lindex $want 0] in [side_of $box] && [$macro getOrient] eq [lindex $want 1]}]
            verdict place/[$macro getName] $ok "elastic buffer on the [lindex $want 0] edge, [$macro getOrient]"
        }
    }
} else {
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "pcs_port"} {
            set offset [um [expr {[[$macro getBBox] yMin] - [$core yMin]}]]
            verdict place/[$macro getName] [expr {abs($offset - $port_band) < 0.5}] \
                [format "partition %.2f um above the core's south edge, on the port band (%.2f um)" $offset $port_band]
        }
    }
}

# PINS
proc pin_side {bterm} {
    set box [$bterm getBBox]
    if {[$box yMin] <= [$::die yMin]} { return south }
    if {[$box yMax] >= [$::die yMax]} { return north }
    if {[$box xMin] <= [$::die xMin]} { return west }
    if {[$box xMax] >= [$::die xMax]} { return east }
    return inside
}
if {$design eq "pcs_port"} {
    set rules {
        phy_* south pm_* south
        mac_* north alt_* north eq_* north cfg_* north cg_* north bist_* north
        scan_* north mbist_mode north core_clk north core_rst_n north
    }
} else {
    set rules {
        phy_* south pm_* south mac_* north alt_* north core_clk north core_rst_n north
        apb_* west scan_* east mbist_* east
    }
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr counted
    set want ""
    foreach {pattern side} $rules {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    if {$want eq "" || [pin_side $bterm] ne $want} {
        lappend misplaced "$name ([pin_side $bterm], want [expr {$want eq "" ? "a rule" : $want}])"
    }
}
verdict pin_sides [expr {![llength $misplaced]}] "$counted signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 5]"

proc pin_x {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
verdict core_clk_middle [expr {abs([pin_x core_clk] - $middle) < 0.1 * [$die dx]}] "core_clk at [um [pin_x core_clk]] um"
if {$design eq "pcs_port"} {
    foreach lane {0 1} {
        set group [lmap bterm [$block getBTerms] {expr {[string match phy_*_$lane* [$bterm getName]] ? [pin_x [$bterm getName]] : [continue]}}]
        set low [tcl::mathfunc::min {*}$group]
        set high [tcl::mathfunc::max {*}$group]
        set clock [pin_x phy_rx_clk_$lane]
        set half_ok [expr {$lane ? $low >= $middle : $high <= $middle}]
        verdict lane_$lane\_pins [expr {$half_ok && abs($clock - ($low + $high) / 2.0) < 0.1 * ($high - $low)}] \
            "group [um $low] to [um $high] um, phy_rx_clk_$lane at [um $clock] um"
    }
}

# SCAN CHAINS
# Port and repair buffers may stand between two links of a chain.
proc origin {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set chain_file $out/scan_chains.txt
if {![file exists $chain_file]} {
    verdict chains 0 "no chain list at $chain_file"
} else {
    set domain {}
    foreach clock [lsort -unique $::scan_chain_clocks] {
        foreach cell [all_registers -clock $clock -cells] {
            dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
        }
    }
    set handle [open $chain_file]
    set seen {}
    set problems {}
    set lengths {}
    while {[gets $handle line] >= 0} {
        set flops [lassign $line bit clock length]
        lappend lengths [llength $flops]
        if {[llength $flops] > $max_chain_length} {
            lappend problems "chain $bit holds [llength $flops] flops"
        }
        if {[lindex $::scan_chain_clocks $bit] ne $clock} {
            lappend problems "chain $bit is on $clock, the constraints give [lindex $::scan_chain_clocks $bit]"
        }
        set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
        foreach name $flops {
            dict set seen $name 1
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend problems "chain $bit names a missing flop $name"
                break
            }
            if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
                lappend problems "chain $bit on $clock holds $name of [expr {[dict exists $domain $name] ? [dict get $domain $name] : "no clock"}]"
            }
            if {[origin [[$inst findITerm SI] getNet]] ne [origin $previous]} {
                lappend problems "chain $bit is broken at $name"
            }
            set previous [[$inst findITerm QN] getNet]
        }
        # The last flop must not be a first stage: its D comes from an asynchronous input or from
        # another domain's flop.
        set last [$block findInst [lindex $flops end]]
        if {$last ne "NULL"} {
            set sampled [[$last findITerm D] getNet]
            foreach bterm [$sampled getBTerms] {
                if {[$bterm getName] in [lmap port $::async_inputs {get_full_name $port}]} {
                    lappend problems "chain $bit ends on [lindex $flops end], which samples [$bterm getName]"
                }
            }
            foreach iterm [$sampled getITerms] {
                set driver [[$iterm getInst] getName]
                if {[$iterm isOutputSignal] && [dict exists $domain $driver] && [dict get $domain $driver] ne $clock} {
                    lappend problems "chain $bit ends on [lindex $flops end], which samples $driver of [dict get $domain $driver]"
                }
            }
        }
    }
    close $handle
    set missing 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
            incr missing
        }
    }
    if {$missing} {
        lappend problems "$missing scan flops in no chain"
    }
    verdict chains [expr {![llength $problems]}] \
        "[llength $lengths] chains, longest [tcl::mathfunc::max 0 {*}$lengths] [lrange $problems 0 4]"
}

# ROUTING LAYERS
set limit [dict get $top_layers $design]
set limit_level [[$tech findLayer $limit] getRoutingLevel]
verdict layer_setting [expr {[[$tech findLayer $max_layer] getRoutingLevel] <= $limit_level}] "flow routes up to $max_layer, limit $limit"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit_level} {
                incr high_wires
            }
        }
    }
}
verdict layers [expr {![llength $high_pins] && !$high_wires}] "signal pins above $limit: [llength $high_pins], wires above $limit: $high_wires"

# M6 RESERVATION
proc band_share {boxes low high} {
    set pitch 0.064
    set offset 0.016
    set tracks 0
    set reserved 0
    for {set y [expr {$offset + ceil(($low - $offset) / $pitch) * $pitch}]} {$y <= $high} {set y [expr {$y + $pitch}]} {
        incr tracks
        foreach band $boxes {
            if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
                incr reserved
                break
            }
        }
    }
    return [list $tracks $reserved]
}
if {$design eq "pcs_port"} {
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            lappend bands [list [um [$box yMin]] [um [$box yMax]]]
        }
    }
    lassign [band_share $bands [um [$die yMin]] [um [$die yMax]]] tracks reserved
    set bands [lsort -real -index 0 $bands]
    set widest 0.0
    for {set index 1} {$index < [llength $bands]} {incr index} {
        set widest [expr {max($widest, [lindex $bands $index 0] - [lindex $bands [expr {$index - 1}] 1])}]
    }
    set straps_hit 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                foreach band $bands {
                    if {[um [$box yMin]] < [lindex $band 1] && [um [$box yMax]] > [lindex $band 0]} {
                        incr straps_hit
                    }
                }
            }
        }
    }
    set share [expr {$tracks ? double($reserved) / $tracks : 0.0}]
    verdict m6_reservation [expr {$share >= $reserved_share - 0.005 && [llength $bands] > 1 && $widest <= $pdn_strap_pitch && !$straps_hit}] \
        [format "%d of %d M6 tracks reserved (%.1f%%) in %d bands, widest gap %.2f um, %d straps inside" \
            $reserved $tracks [expr {100 * $share}] [llength $bands] $widest $straps_hit]
} else {
    set master [$db findMaster pcs_port]
    set closed {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend closed [list [um [$box yMin]] [um [$box yMax]]]
        }
    }
    lassign [band_share $closed 0 [um [$master getHeight]]] tracks blocked
    set share [expr {$tracks ? 1.0 - double($blocked) / $tracks : 0.0}]
    verdict m6_reservation [expr {$share >= $reserved_share - 0.005}] \
        [format "the partition abstract leaves %.1f%% of its M6 tracks open" [expr {100 * $share}]]
}

if {$failures} {
    puts "check_floorplan: $design FAIL ($failures)"
    exit 1
}
puts "check_floorplan: $design PASS"
