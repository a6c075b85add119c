source flow/load.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
read_views $corner
read_design $stage.odb
set ::clock_tree_built 1
read_constraints

# PARASITICS
# A routed database is extracted, a placed one estimated.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# SINKS BY CLOCK
# Register clock pins, and the SRAM clock pins that hang on the same tree. A partition's
# registers lie behind its own tree and are left to its own report.
set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set sinks $name {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {![$master isBlock] || [$master getName] in $sram_masters} {
            dict lappend sinks $name $pin
        }
    }
}

# LATENCY AND SKEW
# The rising edge's late arrival at each sink, with no source latency in the constraints.
set report [open $out/${stage}_clock_$corner.rpt w]
set header [format "%-14s %6s %8s %8s %8s %8s %8s" clock sinks min mean max skew "p95-p5"]
puts $report "clock latency at the $corner corner, $stage, in ps"
puts $report $header
puts $header
dict for {name pins} $sinks {
    set times {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e6} {
            lappend times $arrival
        }
    }
    if {![llength $times]} continue
    set times [lsort -real $times]
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set low [lindex $times [expr {int(0.05 * $count)}]]
    set high [lindex $times [expr {int(0.95 * $count)}]]
    set line [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $count [lindex $times 0] $mean \
        [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] [expr {$high - $low}]]
    puts $report $line
    puts $line
}
close $report
