source flow/load.tcl
read_views
read_design 2_2_pdn.odb
read_constraints
set_routing_layers -signal $min_layer-$max_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so the test enable gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name {scan_en scan_mode mbist_mode} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
        insert_buffer -net $name -buffer_cell $port_buffer -buffer_name ${name}_port_buffer
    }
}

# CONSTANTS INTO PARTITIONS
# Synthesis drives a unit's constant output through a buffer behind a tie cell. The timer holds
# that buffer's net constant, so the resizer never buffers it, and at the top of r07 two such
# nets ran 460 um to all four partitions with 0.58 ns of slew. Where a partition pin is among
# the loads, the buffer goes and the tie fanout repair below gives each load a tie of its own.
set block [ord::get_db_block]
set tie_buffers 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
    set drivers [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $drivers] != 1 || ![string match TIE* [[[lindex $drivers 0] getMaster] getName]]} continue
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]]} continue
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr tie_buffers
}
puts "place: $tie_buffers buffers between a tie cell and partition pins removed"

# DESIGN REPAIR
# The mode ports are held by case analysis in every mode, and the resizer leaves constant nets
# alone. Their fanout trees are built with the case analysis lifted, which is then set back to
# the functional values. Slew keeps a margin of 25%, since the extracted scan-enable tree came
# out 23% slower than the estimate (0.354 ns at FF against the limit of 0.32).
estimate_parasitics -placement
set mode_ports [get_ports {scan_en scan_mode mbist_mode}]
unset_case_analysis $mode_ports
repair_design -slew_margin 25
set_case_analysis 0 $mode_ports
repair_tie_fanout -separation 5 [get_lib_pins */[join $tie_low /]]
repair_tie_fanout -separation 5 [get_lib_pins */[join $tie_high /]]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES AND MACROS
# Cells added since the power grid take their supplies from the grid's connection rules.
global_connect
check_supplies
check_macros

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
check_endpoints
set report [open $out/3_place_timing.rpt w]
puts $report [format "wns %.1f ps" [worst_slack -max]]
puts $report [format "tns %.1f ps" [total_negative_slack -max]]
puts $report [format "worst hold slack %.1f ps" [worst_slack -min]]
puts $report "worst paths (start, end, slack in ps)"
set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 9] {
    set start [[[$end path] start_path] pin]
    puts $report [format "%s %s %.1f" [get_full_name $start] [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
}
close $report
report_worst_slack -max
report_tns
report_checks -path_delay max -fields {slew capacitance fanout} >> $out/3_place_timing.rpt
report_design_area

write_stage 3_place
