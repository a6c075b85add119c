source flow/load.tcl
set reports $::env(REPORT_DIR)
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
        puts "check_clock_slew: $::design FAIL ($::failures)"
        exit 1
    }
    puts "check_clock_slew: $::design PASS"
    exit 0
}

# SUMMARY
# Without MODE and CORNER the script gathers the sessions' results, and a session that left
# none fails.
if {![info exists ::env(MODE)]} {
    puts [format "%-13s %-5s %6s %8s %8s %6s  %s" mode corner pins "slew" limit over "worst pin"]
    foreach mode $modes {
        foreach corner $corners {
            set path $reports/${mode}_$corner.txt
            if {[catch {open $path} handle]} {
                verdict result/$mode/$corner 0 "no result at $path"
                continue
            }
            set figures [string trim [read $handle]]
            close $handle
            if {[llength $figures] != 6 || ![string is integer -strict [lindex $figures 0]]} {
                verdict result/$mode/$corner 0 "unreadable result in $path"
                continue
            }
            lassign $figures pins worst limit over pin session_failures
            puts [format "%-13s %-5s %6d %8.1f %8.1f %6d  %s" $mode $corner $pins $worst $limit $over $pin]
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

# ROUTED LAYOUT
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
set parasitics $out/final.spef
set sdc $sdc_dir/${design}_$mode.sdc
set missing [lmap path [list $database $parasitics $sdc] {expr {[file readable $path] ? [continue] : $path}}]
verdict inputs/$tag [expr {![llength $missing]}] [expr {[llength $missing] ? "missing [join $missing {, }]" : "[file tail $database], [file tail $parasitics], $sdc"}]
if {[llength $missing]} {
    finish
}
# OpenSTA's slew check leaves out set_max_transition -clock_path, so those limits are recorded
# by clock as the SDC sets them.
set clock_path_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_plain
proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
        set name [sta::get_name $clock]
        set limit [sta::time_sta_ui $slew]
        if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
            dict set ::clock_path_limits $name $limit
        }
    }
    ::sta::set_slew_limit_clk_plain $clock $transition $path_type $min_max $slew
}

if {[catch {
    read_views $corner
    read_db $database
    set ::clock_tree_built 1
    read_constraints $mode $sdc
    read_spef $parasitics
} message]} {
    verdict read/$tag 0 $message
    finish
}

# LIMITS
# The timer's slew check gives each pin the tighter of its Liberty limit and any
# set_max_transition of the SDC, clock paths included. It leaves out input pins whose Liberty
# sets only a library default (the SRAMs' clock pins, characterized up to that slew), so those
# are held to their library's default_max_transition. A hardened block's timing view has no
# limit at all, and its pins get the standard cells' default.
proc library_default {path} {
    set handle [open "|zcat -f $path"]
    set found {}
    set scale 1e-9
    while {[gets $handle line] >= 0} {
        regexp {^\s*library\s*\(\s*"?([^")\s]+)} $line -> name
        if {[regexp {time_unit\s*:\s*"1(ps|ns)"} $line -> unit]} {
            set scale [expr {$unit eq "ps" ? 1e-12 : 1e-9}]
        }
        if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> value]} {
            set found [list $name [sta::time_sta_ui [expr {$value * $scale}]]]
            break
        }
        if {[regexp {^\s*cell\s*\(} $line]} break
    }
    catch {close $handle}
    return $found
}
set library_limits {}
set libraries [concat $std_libs($corner) $slvt_libs($corner) $sram_libs [lmap block $blocks {block_view $block _$corner.lib}]]
foreach path $libraries {
    set found [library_default $path]
    if {[llength $found]} {
        dict set library_limits {*}$found
    }
}
set default_limit [dict get $library_limits [get_name [get_property [lindex [get_lib_cells */$clock_root_buffer] 0] library]]]

sta::redirect_string_begin
report_check_types -max_slew -verbose -max_count 10000000
set text [sta::redirect_string_end]
set limits {}
set name ""
foreach line [split $text "\n"] {
    if {[regexp {^Pin (\S+)} $line -> name]} continue
    if {$name ne "" && [regexp {^max slew\s+([-0-9.]+)} $line -> limit]} {
        dict set limits $name $limit
        set name ""
    }
}

# The specification holds the clock pins of registers and macros to 60 ps at the typical corner.
# A clock pin is an input whose cell passes no clock on, since the timer's register list leaves
# out the elastic-buffer SRAMs' write clocks.
set sink_limit 60.0
proc is_clock_sink {pin} {
    if {[get_property $pin direction] ne "input"} {
        return 0
    }
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            return 0
        }
    }
    return 1
}

# CLOCK-TREE PINS
# Every cell pin that a clock reaches: tree buffers and inverters, clock gates, muxes, and the
# clock pins of registers and macros. The slew is the late one, rise or fall.
set pins 0
set over {}
set unlimited 0
set worst_margin 1e30
set worst {none 0.0 0.0}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew > 1e29} continue
    incr pins
    set name [get_full_name $pin]
    if {[dict exists $limits $name]} {
        set limit [dict get $limits $name]
    } else {
        set library [get_name [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] library]]
        set limit [expr {[dict exists $library_limits $library] ? [dict get $library_limits $library] : $default_limit}]
        incr unlimited
    }
    foreach clock [get_property $pin clocks] {
        if {[dict exists $clock_path_limits [get_name $clock]]} {
            set limit [expr {min($limit, [dict get $clock_path_limits [get_name $clock]])}]
        }
    }
    if {$corner eq "typical" && [is_clock_sink $pin]} {
        set limit [expr {min($limit, $sink_limit)}]
    }
    if {$limit - $slew < $worst_margin} {
        set worst_margin [expr {$limit - $slew}]
        set worst [list $name $slew $limit]
    }
    if {$slew > $limit} {
        lappend over [format "%s %.1f/%.1f" $name $slew $limit]
    }
}
lassign $worst worst_pin worst_slew worst_limit
set sdc_limits [expr {[dict size $clock_path_limits] ? [join [lmap {clock limit} $clock_path_limits {format "%s %.0f" $clock $limit}] {, }] : "none"}]
verdict clock_slew/$tag [expr {$pins > 0 && ![llength $over]}] \
    [format "%d clock-tree pins (%d at a library default, SDC clock-path limits ps: %s), nearest the limit %s at %.1f of %.1f ps, %d over %s" \
        $pins $unlimited $sdc_limits $worst_pin $worst_slew $worst_limit [llength $over] [lrange $over 0 4]]

# RESULT
set handle [open $reports/${mode}_$corner.txt w]
puts $handle [format "%d %.1f %.1f %d %s %d" $pins $worst_slew $worst_limit [llength $over] $worst_pin $failures]
close $handle
finish
