source flow/load.tcl

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

# TARGETS
# Faenzal-PCS statement of work (Targets) and Faenzal-PCS architecture (Floorplan). The routed
# partition must stay within the outline goal's window of 51% to 53%.
set utilization_tolerance 1.0
set aspect_tolerance 0.02
set max_channel 12.0
set reserved_share [expr {1.0 / 3.0}]
set top_height 125.0
set planned_channel 10.0
set outline_tolerance 0.05
set partition_estimate {136.0 68.0}

# The layout comes from the database, or from the DEF when CHECK_DEF names one.
if {[info exists ::env(CHECK_DEF)]} {
    set source $::env(CHECK_DEF)
} else {
    set source [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
}
if {[catch {
    if {[info exists ::env(CHECK_DEF)]} {
        read_views
        read_def $source
    } else {
        read_views
        read_db $source
    }
} message]} {
    verdict layout 0 "cannot read $source: $message"
    exit 1
}
puts "layout: $source"

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Shapes of a net's routing as {layer bottom_layer top_layer x_low y_low x_high y_high}; a
# segment has its layer as both ends, and a via the layers that it joins.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set found {}
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::wire_path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set low [[$via getBottomLayer] getName]
                set high [[$via getTopLayer] getName]
            } else {
                set low [[$shape getTechLayer] getName]
                set high $low
            }
            lappend found [list $low $high [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $found
}

# Routing limits of the level from its limits file.
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/$design.limits.toml"}]
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> signal_limit]
        || ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_limit]} {
    verdict limits 0 "no \[routing\] layers in $limits_file"
    exit 1
}

# UTILIZATION AND OUTLINE
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set percent [expr {100.0 * $used / ($core_width * $core_height)}]
set margin [expr {4 * $row_height}]
set die_margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set even_margins 1
foreach side $die_margins {
    if {abs($side - $margin) > 0.001} {
        set even_margins 0
    }
}
verdict die_margin $even_margins [format "core inside the die by %s um (floorplan %.2f)" [join [lmap side $die_margins {format %.2f $side}] /] $margin]

if {$design eq "pcs_port"} {
    verdict utilization [expr {abs($percent - 100.0 * $utilization) <= $utilization_tolerance}] \
        [format "%.1f%% of the core in cells, taps and macros (%.0f%% +/- %.0f)" $percent [expr {100.0 * $utilization}] $utilization_tolerance]
    set aspect [expr {$core_height / $core_width}]
    verdict outline [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance}] \
        [format "core %.2f x %.2f um, height/width %.3f (%.2f), first estimate %.0f x %.0f um" \
            $core_width $core_height $aspect $aspect_ratio {*}$partition_estimate]
} else {
    # The plan's width of about 584 um rests on the first partition estimate (136 um wide). Its
    # rule, four partitions in a row with 10 um channels, gives the width from the partition as
    # built (145.5 um at the outline goal's 52%).
    set planned_height $top_height
    set planned_width [expr {4 * [um [[[ord::get_db] findMaster pcs_port] getWidth]] + 3 * $planned_channel + 2 * $margin}]
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    verdict outline [expr {abs($die_width - $planned_width) <= $outline_tolerance * $planned_width
                           && abs($die_height - $planned_height) <= $outline_tolerance * $planned_height}] \
        [format "die %.1f x %.1f um (about %.0f x %.0f), %.1f%% of the core used" $die_width $die_height $planned_width $planned_height $percent]
}

# CHANNELS
# Two macros face each other where their spans overlap along one axis; the gap along the other
# is their channel. Each needs room for both keep-outs, and channels between partitions are
# plain ones of the planned width.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set channels {}
set narrow {}
set wide {}
set partition_gaps {}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set a [[lindex $macros $first] getBBox]
        set b [[lindex $macros $second] getBBox]
        set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$overlap_y > 0} {
            set channel [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
            set gap [um [expr {[lindex $channel 2] - [lindex $channel 0]}]]
        } elseif {$overlap_x > 0} {
            set channel [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
            set gap [um [expr {[lindex $channel 3] - [lindex $channel 1]}]]
        } else {
            continue
        }
        set between 0
        foreach other $macros {
            set box [$other getBBox]
            lassign $channel low_x low_y high_x high_y
            if {[$box xMin] < $high_x && [$box xMax] > $low_x && [$box yMin] < $high_y && [$box yMax] > $low_y} {
                set between 1
            }
        }
        if {$between} continue
        set pair "[[lindex $macros $first] getName]|[[lindex $macros $second] getName]"
        set both_partitions [expr {[[[lindex $macros $first] getMaster] getName] in $blocks
                                   && [[[lindex $macros $second] getMaster] getName] in $blocks}]
        lappend channels [format "%s %.2f" $pair $gap]
        if {$gap < 2 * $macro_halo} {
            lappend narrow [format "%s %.2f um" $pair $gap]
        }
        if {$both_partitions} {
            lappend partition_gaps $gap
            if {$gap > $max_channel || abs($gap - $channel_width) > 0.5} {
                lappend wide [format "%s %.2f um" $pair $gap]
            }
        }
    }
}
set narrowest [expr {[llength $channels] ? [lindex [lsort -real -index 1 $channels] 0] : "none"}]
verdict channels [expr {[llength $channels] && ![llength $narrow]}] \
    [format "%d facing pairs, narrowest %s um, %d below %.1f um %s" [llength $channels] $narrowest \
        [llength $narrow] [expr {2 * $macro_halo}] [lrange $narrow 0 3]]
if {$design ne "pcs_port"} {
    set partitions [lmap inst $macros {expr {[[$inst getMaster] getName] in $blocks ? [$inst getName] : [continue]}}]
    verdict partitions [expr {[llength $partitions] == 4}] "[llength $partitions] partitions: [lsort $partitions]"
    verdict partition_channels [expr {[llength $partition_gaps] == 3 && ![llength $wide]}] \
        [format "%s um between neighbours (%.1f planned, at most %.0f)" \
            [join [lmap gap [lsort -real $partition_gaps] {format %.2f $gap}] {, }] $channel_width $max_channel]
}

# ROUTING LAYERS
# Every wire, via and pin is held to the level's limits: signal nets to the flow's top layer,
# which may not pass the limits' one, and supply nets to the limits' supply layer.
proc level_of {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}
verdict layer_setting [expr {[level_of $max_layer] <= [level_of $signal_limit]}] "flow routes up to $max_layer, limits $signal_limit"
set signal_level [level_of $max_layer]
set supply_level [level_of $supply_limit]

set length_by_layer {}
set high_signal {}
set high_supply {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$supply ? $supply_level : $signal_level}]
    foreach shape [wire_shapes $net] {
        lassign $shape low high x_low y_low x_high y_high
        if {$low eq $high} {
            dict incr length_by_layer $low [expr {max($x_high - $x_low, $y_high - $y_low)}]
        }
        if {[level_of $high] > $limit} {
            lappend [expr {$supply ? "high_supply" : "high_signal"}] [$net getName]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set level [[$via getTopLayer] getRoutingLevel]
            } else {
                set level [[$box getTechLayer] getRoutingLevel]
            }
            if {$level > $limit} {
                lappend [expr {$supply ? "high_supply" : "high_signal"}] [$net getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > ($supply ? $supply_level : $signal_level)} {
                lappend [expr {$supply ? "high_supply" : "high_signal"}] [$bterm getName]
            }
        }
    }
}
set high_signal [lsort -unique $high_signal]
set high_supply [lsort -unique $high_supply]
set lengths [lmap {layer length} [lsort -stride 2 -index 0 $length_by_layer] {format "%s %.0f" $layer [um $length]}]
verdict signal_layers [expr {![llength $high_signal]}] \
    "[llength $high_signal] nets above $max_layer [lrange $high_signal 0 4], routed um by layer: [join $lengths {, }]"
verdict supply_layers [expr {![llength $high_supply]}] "[llength $high_supply] supply nets above $supply_limit [lrange $high_supply 0 4]"

# M6 RESERVATION
# Tracks on the reserved layer, counted at its pitch and offset, and the share of them inside
# the given bands.
# The top's configuration does not name the layer that its partitions reserve.
if {![info exists reserved_layer]} {
    set reserved_layer M6
}
set layer [$tech findLayer $reserved_layer]
set pitch [um [$layer getPitch]]
set offset [um [lindex [[$block findTrackGrid $layer] getGridY] 0]]
proc band_share {bands low high} {
    set tracks 0
    set inside 0
    for {set y [expr {$::offset + ceil(($low - $::offset) / $::pitch) * $::pitch}]} {$y <= $high} {set y [expr {$y + $::pitch}]} {
        incr tracks
        foreach band $bands {
            if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
                incr inside
                break
            }
        }
    }
    return [list $tracks $inside]
}

# Spans of a box list that overlap any band, in um.
proc hits {boxes bands} {
    set found {}
    foreach box $boxes {
        lassign $box name low high
        foreach band $bands {
            if {$low < [lindex $band 1] && $high > [lindex $band 0]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# Reserved-layer shapes of a net's routing, with the via enclosures that land on the layer.
proc reserved_shapes {net} {
    set found {}
    foreach shape [wire_shapes $net] {
        lassign $shape low high x_low y_low x_high y_high
        if {$low eq $::reserved_layer || $high eq $::reserved_layer} {
            lappend found [list [$net getName] [um $y_low] [um $y_high]]
        }
    }
    return $found
}

if {$design eq "pcs_port"} {
    # Layout: the reserved bands are M6 blockages across the whole die, and no wire, via, strap
    # or pin of the partition may enter them.
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $reserved_layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            lappend bands [list [um [$box yMin]] [um [$box yMax]]]
        }
    }
    lassign [band_share $bands [um [$die yMin]] [um [$die yMax]]] tracks reserved
    set share [expr {$tracks ? double($reserved) / $tracks : 0.0}]
    verdict m6_bands [expr {$share >= $reserved_share - 0.005 && [llength $bands] > 1}] \
        [format "%d of %d %s tracks in %d bands (%.1f%%, at least %.1f%%)" $reserved $tracks $reserved_layer [llength $bands] \
            [expr {100 * $share}] [expr {100 * $reserved_share}]]

    set signal_boxes {}
    set supply_boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq $reserved_layer} {
                        lappend supply_boxes [list [$net getName] [um [$box yMin]] [um [$box yMax]]]
                    }
                }
            }
        } else {
            lappend signal_boxes {*}[reserved_shapes $net]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $reserved_layer} {
                    lappend supply_boxes [list [$bterm getName] [um [$box yMin]] [um [$box yMax]]]
                }
            }
        }
    }
    set signal_hits [hits $signal_boxes $bands]
    set supply_hits [hits $supply_boxes $bands]
    verdict m6_free [expr {[llength $bands] && ![llength $signal_hits] && ![llength $supply_hits]}] \
        [format "%d signal and %d supply or pin shapes on %s, inside the bands: %d %s, %d %s" \
            [llength $signal_boxes] [llength $supply_boxes] $reserved_layer \
            [llength $signal_hits] [lrange [lsort -unique $signal_hits] 0 4] [llength $supply_hits] [lrange [lsort -unique $supply_hits] 0 4]]

    # Abstract: every band stays open in the partition's LEF, since its M6 blockage covers all
    # that the top may not use.
    set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$out/$design.lef"}]
    set lef_db [odb::dbDatabase_create]
    if {[catch {
        odb::read_lef $lef_db $tech_lef
        odb::read_lef $lef_db $lef
    } message] || [set master [$lef_db findMaster $design]] eq "NULL"} {
        verdict m6_abstract 0 "cannot read $design from $lef"
    } else {
        set closed {}
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] eq $reserved_layer} {
                lappend closed [list OBS [um [$box yMin]] [um [$box yMax]]]
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $reserved_layer} {
                        lappend closed [list [$mterm getName] [um [$box yMin]] [um [$box yMax]]]
                    }
                }
            }
        }
        set blocked [lsort -unique [hits $closed $bands]]
        set open_bands {}
        foreach box $closed {
            lappend open_bands [lrange $box 1 2]
        }
        lassign [band_share $open_bands 0 [um [$master getHeight]]] abstract_tracks closed_tracks
        set open_share [expr {$abstract_tracks ? 1.0 - double($closed_tracks) / $abstract_tracks : 0.0}]
        verdict m6_abstract [expr {[llength $bands] && ![llength $blocked] && $open_share >= $reserved_share - 0.005}] \
            [format "%s leaves %.1f%% of its %s tracks open, shapes inside the bands: %d %s" \
                [file tail $lef] [expr {100 * $open_share}] $reserved_layer [llength $blocked] [lrange $blocked 0 4]]
    }
} else {
    # The top's own wires on the reserved layer over a partition keep to the bands that the
    # partition's abstract leaves open.
    set master [$db findMaster [lindex $blocks 0]]
    set closed {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $reserved_layer} {
            lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lassign [band_share [lmap box $closed {list [um [lindex $box 1]] [um [lindex $box 3]]}] 0 [um [$master getHeight]]] tracks blocked
    set open_share [expr {$tracks ? 1.0 - double($blocked) / $tracks : 0.0}]
    verdict m6_abstract [expr {$open_share >= $reserved_share - 0.005}] \
        [format "the partition abstract leaves %.1f%% of its %s tracks open" [expr {100 * $open_share}] $reserved_layer]

    # Partitions stand R0 or MY, so a blockage moves with the instance's box and flips for MY.
    set keepouts {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ni $blocks} continue
        set frame [$inst getBBox]
        foreach box $closed {
            lassign $box low_x low_y high_x high_y
            if {[$inst getOrient] eq "MY"} {
                lassign [list [expr {[$frame xMax] - $high_x}] [expr {[$frame xMax] - $low_x}]] low_x high_x
            } else {
                lassign [list [expr {[$frame xMin] + $low_x}] [expr {[$frame xMin] + $high_x}]] low_x high_x
            }
            lappend keepouts [list [$inst getName] $low_x [expr {[$frame yMin] + $low_y}] $high_x [expr {[$frame yMin] + $high_y}]]
        }
    }
    set crossing 0
    set offenders {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach shape [wire_shapes $net] {
            lassign $shape low high x_low y_low x_high y_high
            if {$low ne $reserved_layer && $high ne $reserved_layer} continue
            foreach keepout $keepouts {
                lassign $keepout partition keep_x_low keep_y_low keep_x_high keep_y_high
                if {$x_low < $keep_x_high && $x_high > $keep_x_low && $y_low < $keep_y_high && $y_high > $keep_y_low} {
                    incr crossing
                    lappend offenders "[$net getName] over $partition"
                    break
                }
            }
        }
    }
    set offenders [lsort -unique $offenders]
    verdict m6_over_partitions [expr {!$crossing}] "$crossing top $reserved_layer shapes outside the open bands [lrange $offenders 0 4]"
}

if {$failures} {
    puts "check_layout: $design FAIL ($failures)"
    exit 1
}
puts "check_layout: $design PASS"
