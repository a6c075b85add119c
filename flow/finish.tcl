source flow/load.tcl
read_views {slow typical fast}
read_design 5_eco.odb

# DEAD DRIVERS
# Scan stitching takes each scan output off the tie-low driver that synthesis gave it. The tie
# and its buffer stay behind on a net that keeps the port's name, which the written netlist
# shows as a second driver on the port. Buffers and ties that drive nothing go, with their nets.
set block [ord::get_db_block]
set removed 0
set nets [$block getNets]
while {[llength $nets]} {
    set inputs {}
    foreach net $nets {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} continue
        set driver [lindex $drivers 0]
        if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    set nets [lmap name [lsort -unique $inputs] {expr {[set net [$block findNet $name]] ne "NULL" ? $net : [continue]}}]
}
puts "finish: $removed buffers and ties without loads removed"

# NAMES
# An instance that shares its name with a net makes the written netlist unreadable to Yosys and
# the SPEF's node names ambiguous, so such an instance takes a suffix.
set renamed {}
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        lappend renamed [$inst getName]
        $inst rename [$inst getName]_cell
    }
}
puts "finish: [llength $renamed] instances renamed: $renamed"

# MEMORY SUPPLY LANDINGS
# The kit memories have no layout, so where the partition is placed its grid's M4 landings on
# their supply pins stand alone. A landing as tall as the 96 nm pin then breaks M4.W.3 (a width
# that is an even multiple of 24 nm). Such landings are redrawn with one row of cuts, as tall as
# memory_landing_height and flush with the pin's upper edge, so that they stay inside the pin.
if {[info exists memory_landing_height]} {
    set tech [[ord::get_db] getTech]
    set height [expr {round($memory_landing_height * [$tech getDbUnitsPerMicron])}]
    set m4_width [[$tech findLayer M4] getWidth]
    set outlines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} {
            lappend outlines [$inst getBBox]
        }
    }
    set landings {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || [$via getViaGenerateRule] eq "NULL"
                        || [[$via getBottomLayer] getName] ne "M4"} continue
                set inside 0
                foreach outline $outlines {
                    if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
                            && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
                        set inside 1
                    }
                }
                set m4 [lindex [lmap shape [$via getBoxes] {expr {[[$shape getTechLayer] getName] eq "M4" ? $shape : [continue]}}] 0]
                set old_height [expr {[$m4 yMax] - [$m4 yMin]}]
                if {$inside && $old_height % (2 * $m4_width) == 0} {
                    lappend landings [list $swire $box $via [$m4 yMax]]
                }
            }
        }
    }
    foreach landing $landings {
        lassign $landing swire box via m4_top
        set name [$via getName]_landing$height
        if {[set shorter [$block findVia $name]] eq "NULL"} {
            set params [$via getViaParams]
            $params setNumCutRows 1
            $params setYBottomEnclosure [expr {($height - [$params getYCutSize]) / 2}]
            set shorter [odb::dbVia_create $block $name]
            $shorter setViaGenerateRule [$via getViaGenerateRule]
            $shorter setViaParams $params
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $shorter $x [expr {$y + $m4_top - $height / 2}] [$box getWireShapeType]
        odb::dbSBox_destroy $box
    }
    puts "finish: [llength $landings] memory supply landings redrawn $memory_landing_height um tall"
}

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires. Rows
# beside SLVT cells take the SLVT fillers, whose implant matches.
filler_placement [concat $fill_cells [lmap cell $fill_cells {regsub {_L$} $cell _SL}]]
check_placement -verbose
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_stage final
write_def $out/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef

# TIMING ON EXTRACTED PARASITICS
# The constraints measure clock arrivals as they are read, so the parasitics come first. The
# loads that they set reach the reduced nets only once the parasitics are read again.
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
report_stage final {slow fast}

# SUPPLY BUMPS AND STATIC DROP
# Each rail's bumps stand at the bump pitch on M9, VSS half a pitch from VDD in both directions.
# A bump feeds every M9 strap of its rail under its pad, at three points along each. The points
# go to power_sources.toml for the sign-off configuration. The drop is estimated here with
# vectorless activity at the typical corner.
if {[info exists bump_pitch]} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set sources [open $out/power_sources.toml w]
    puts $sources "# Written by flow/finish.tcl from the M9 straps of this layout."
    foreach {net shift} {VDD 0.0 VSS 0.5} {
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [expr {double([$box xMax] - [$box xMin]) / $dbu}]]
                }
            }
        }
        set points {}
        set bumps 0
        set handle [open $out/bumps_$net.loc w]
        for {set y [expr {($shift + 0.25) * $bump_pitch}]} {$y < [$die yMax] / $dbu} {set y [expr {$y + $bump_pitch}]} {
            for {set x [expr {($shift + 0.05) * $bump_pitch}]} {$x < [$die xMax] / $dbu} {set x [expr {$x + $bump_pitch}]} {
                puts $handle [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad $supply_voltage]
                incr bumps
                foreach strap $straps {
                    lassign $strap center bottom top width
                    if {abs($center - $x) > ($bump_pad - $width) / 2} continue
                    foreach along [list [expr {-($bump_pad - $width) / 2}] 0.0 [expr {($bump_pad - $width) / 2}]] {
                        set point_y [expr {$y + $along}]
                        if {$point_y - $width / 2 < $bottom || $point_y + $width / 2 > $top} continue
                        lappend points [format {["M9", %.3f, %.3f]} $center $point_y]
                    }
                }
            }
        }
        close $handle
        if {![llength $points]} {
            error "finish: no M9 strap of $net lies under a bump"
        }
        puts "finish: $bumps bumps of $net, [llength $points] source points on M9"
        puts $sources "sources.$net = \[\n    [join $points {, }],\n\]"
        set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
        analyze_power_grid -net $net -corner typical -vsrc $out/bumps_$net.loc -error_file $out/final_ir_$net.rpt
    }
    close $sources
}

# GDS
set block_gds [lmap block $blocks {file join [file dirname $out] $block final.gds}]
set lefs [concat $tech_lef $std_lefs $sram_lefs [lmap block $blocks {block_view $block .lef}]]
exec klayout -zz -r flow/stream_gds.py -rd tech=$platform_dir/KLayout/asap7.lyt -rd lefs=$lefs \
    -rd design_def=$out/final.def -rd top_name=$design -rd kit_gds=$gds_files -rd block_gds=$block_gds \
    -rd allow_empty=$gds_allow_empty -rd gds=$out/final.gds >@ stdout 2>@ stderr
