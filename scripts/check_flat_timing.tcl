source flow/asap7.tcl
set design $::env(DESIGN)
source flow/$design.cfg
set out $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/$design.limits.toml"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "sdc"}]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : {func scan_shift scan_capture mbist}}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "check_flat_timing: $::design FAIL ($::failures)"
        exit 1
    }
    puts "check_flat_timing: $::design PASS"
    exit 0
}

# SUMMARY
# Without MODE and CORNER the script gathers the sessions' results. A session that crashed or
# never ran leaves no result, which fails here.
if {![info exists ::env(MODE)]} {
    puts [format "%-13s %-5s %10s %10s %10s %10s %6s" mode corner "setup wns" "setup tns" "hold wns" "hold tns" loose]
    foreach mode $modes {
        foreach corner $corners {
            set path $reports/${mode}_$corner.txt
            if {[catch {open $path} handle]} {
                verdict result/$mode/$corner 0 "no result at $path"
                continue
            }
            set figures [string trim [read $handle]]
            close $handle
            if {[llength $figures] != 6 || ![string is double -strict [lindex $figures 0]]} {
                verdict result/$mode/$corner 0 "unreadable result in $path"
                continue
            }
            lassign $figures setup_wns setup_tns hold_wns hold_tns loose session_failures
            puts [format "%-13s %-5s %10.1f %10.1f %10.1f %10.1f %6d" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $loose]
            verdict result/$mode/$corner [expr {$session_failures == 0}] "$session_failures failed checks in that session"
        }
    }
    finish
}

set mode $::env(MODE)
set corner $::env(CORNER)
set tag $mode/$corner
file mkdir $reports
file delete -force $reports/${mode}_$corner.txt

# INPUTS
# The top's netlist and parasitics, then each hardened block's, which are read into every copy.
set netlists [list $out/final.v]
set block_parasitics {}
foreach block $blocks {
    set block_dir [file join [file dirname $out] $block]
    lappend netlists $block_dir/final.v
    dict set block_parasitics $block $block_dir/final.spef
}
set libraries [concat $std_libs($corner) $slvt_libs($corner) $sram_libs]
set sdc $sdc_dir/${design}_$mode.sdc
set missing {}
foreach path [concat $netlists $out/final.spef [dict values $block_parasitics] $libraries $sdc $limits_file] {
    if {![file readable $path]} {
        lappend missing $path
    }
}
verdict inputs/$tag [expr {![llength $missing]}] [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlists [join $netlists {, }], SDC $sdc"}]
if {[llength $missing]} {
    finish
}

# NETLIST
foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
if {[catch {link_design $design} message]} {
    verdict link/$tag 0 $message
    finish
}

# PARASITICS
# A wrong scope shows only as warnings from the reader, so they are collected and counted.
proc read_parasitics {path args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args $path} message]
    set text [sta::redirect_string_end]
    set misses [regexp -all -line {^Warning.* not found} $text]
    set scope [expr {[llength $args] ? [lindex $args end] : "top"}]
    verdict parasitics/$::tag/$scope [expr {!$failed && !$misses}] \
        [expr {$failed ? $message : "[file tail $path], $misses names not found"}]
}
read_parasitics $out/final.spef
set copies {}
dict for {block path} $block_parasitics {
    foreach copy [get_cells -hierarchical -filter "ref_name == $block"] {
        lappend copies [get_full_name $copy]
        read_parasitics $path -path [get_full_name $copy]
    }
}
if {[llength $blocks]} {
    verdict copies/$tag [expr {[llength $copies] > 0}] "[llength $copies] copies of $blocks: [lsort $copies]"
}

# CONSTRAINTS
# A name that matches nothing is only a warning in the timer, so it fails here.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
set misses [regexp -all -line {^Warning.* not found} $text]
if {[string trim $text] ne ""} {
    puts $text
}
verdict constraints/$tag [expr {!$failed && !$misses}] [expr {$failed ? $message : "$misses names matched nothing"}]

# OpenSTA passes no clock edge through an integrated clock gate whose ENA or SE is held at 1
# (scan shift, BIST), and the registers behind it would go untimed. The gates' enable pins are
# set to don't-care instead, so their clocks propagate in every mode.
suppress_msg 1521
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gate_enables [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA || lib_pin_name == SE"]
set_logic_dc $gate_enables
set released {}
foreach pin $gate_enables {
    dict set released [get_full_name $pin] 1
}

# Clock margins come from the limits, the first entry that matches the clock and mode, so the
# figures hold the layout to them whatever uncertainty the SDC carries.
set source [open $limits_file]
set text [read $source]
close $source
set entries {}
foreach section [regexp -all -inline -indices {\[\[timing\.clock\]\]} $text] {
    set body [string range $text [lindex $section 1]+1 end]
    regexp {^(.*?)(\n\[|$)} $body -> body
    set entry {modes {}}
    regexp {name\s*=\s*"([^"]*)"} $body -> pattern
    dict set entry name $pattern
    if {[regexp {modes\s*=\s*\[([^\]]*)\]} $body -> listed]} {
        dict set entry modes [regsub -all {[",]} $listed " "]
    }
    if {[regexp {uncertainty_ns\s*=\s*\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $body -> hold setup]} {
        dict set entry hold $hold
        dict set entry setup $setup
        lappend entries $entry
    }
}
set unmatched {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set binding ""
    foreach entry $entries {
        set modes_listed [dict get $entry modes]
        if {[string match [dict get $entry name] $name] && (![llength $modes_listed] || $mode in $modes_listed)} {
            set binding $entry
            break
        }
    }
    if {$binding eq ""} {
        lappend unmatched $name
        continue
    }
    set_clock_uncertainty -setup [sta::time_sta_ui [expr {[dict get $binding setup] * 1e-9}]] $clock
    set_clock_uncertainty -hold [sta::time_sta_ui [expr {[dict get $binding hold] * 1e-9}]] $clock
    set margins($name) "[expr {[dict get $binding setup] * 1e3}]/[expr {[dict get $binding hold] * 1e3}]"
}
verdict margins/$tag [expr {![llength $unmatched] && [llength [all_clocks]]}] \
    [expr {[llength $unmatched] ? "no margin in $limits_file for $unmatched" : "setup/hold ps: [join [lmap {clock margin} [array get margins] {list $clock $margin}] {, }]"}]

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
verdict setup/$tag [expr {$setup_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
verdict hold/$tag [expr {$hold_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
if {$setup_wns < 0} {
    report_checks -path_delay max -format full_clock_expanded -digits 1
}
if {$hold_wns < 0} {
    report_checks -path_delay min -format full_clock_expanded -digits 1
}

# ENDPOINTS
# The timer lists asynchronous ports and first synchronizer stages, which are timed by
# set_max_delay alone, so a name counts only when no path through it has a finite slack.
# A pin that case analysis or a tie cell holds constant has nothing to time, and neither has a
# clock gate's enable released above.
proc tied_off {pin} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return 0
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [get_property $driver is_hierarchical]} {
            return 0
        }
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match TIE* $cell]} {
            return 1
        }
        if {![regexp {^(BUF|HB\d|INV)} $cell]} {
            return 0
        }
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    return 0
}

set loose {}
set bounded 0
foreach finding [sta::check_timing_cmd 1 1 0 0 1 0 0] {
    foreach name [lrange $finding 1 end] {
        set port [get_ports -quiet $name]
        if {$port ne ""} {
            set direction [get_property $port direction]
            set paths [find_timing_paths -[expr {$direction eq "input" ? "from" : "to"}] $port -path_delay max]
            set pin $port
        } else {
            set pin [get_pins $name]
            if {[sta::pin_sim_logic_value $pin] in {0 1} || [dict exists $released [get_full_name $pin]]} continue
            set paths [find_timing_paths -to $pin -path_delay max]
        }
        if {[llength $paths] && [[lindex $paths 0] slack] < 1e29} {
            incr bounded
        } elseif {$port eq "" && [tied_off $pin]} {
            continue
        } else {
            lappend loose $name
        }
    }
}
verdict endpoints/$tag [expr {![llength $loose]}] \
    "[llength $loose] unconstrained [lrange $loose 0 9], $bounded timed by set_max_delay only"

# RESULT
set handle [open $reports/${mode}_$corner.txt w]
puts $handle [format "%.2f %.2f %.2f %.2f %d %d" $setup_wns $setup_tns $hold_wns $hold_tns [llength $loose] $failures]
close $handle
finish
