source flow/asap7.tcl
set design $::env(DESIGN)
source flow/$design.cfg
set out $::env(BUILD_DIR)
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$out/final.v"}]

# Faenzal-PCS statement of work, Targets: SLVT at most 25% of cells, LVT unrestricted.
set max_slvt_percent 25.0

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

# NETLISTS
# The level's final netlist, and each hardened block's, which every copy shares.
set netlists [list $netlist]
foreach block $blocks {
    lappend netlists [file join [file dirname $out] $block final.v]
}
set missing [lmap path $netlists {expr {[file readable $path] ? [continue] : $path}}]
if {[llength $missing]} {
    verdict netlists 0 "missing [join $missing {, }]"
    exit 1
}
foreach library [concat $std_libs(slow) $slvt_libs(slow) $sram_libs] {
    read_liberty $library
}
foreach path $netlists {
    read_verilog $path
}
if {[catch {link_design $design} message]} {
    verdict link 0 $message
    exit 1
}

# SHARE BY LEVEL
# Standard cells by threshold flavour, from the cell name's suffix. Macros and partitions are
# not cells of the level, and the netlist already leaves out taps and fillers.
proc count {cells} {
    set total 0
    set slvt 0
    set other {}
    foreach cell $cells {
        set name [get_property $cell ref_name]
        if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} continue
        incr total
        if {$flavour eq "SL"} {
            incr slvt
        } elseif {$flavour ne "L"} {
            lappend other $name
        }
    }
    return [list $total $slvt $other]
}

proc children {instance} {
    set found {}
    set iterator [$instance child_iterator]
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}

proc judge {name total slvt other} {
    set percent [expr {$total ? 100.0 * $slvt / $total : 0.0}]
    verdict $name [expr {$total > 0 && $percent <= $::max_slvt_percent}] \
        [format "%d of %d standard cells SLVT (%.1f%%, at most %.0f%%)" $slvt $total $percent $::max_slvt_percent]
    if {[llength $other]} {
        puts "note: [llength $other] cells of another flavour, for example [lindex $other 0]"
    }
}

set top_cells [children [sta::top_instance]]
lassign [count $top_cells] top_total top_slvt top_other
judge slvt/$design $top_total $top_slvt $top_other

set all_total $top_total
set all_slvt $top_slvt
foreach block $blocks {
    set copies [lmap cell $top_cells {expr {[get_property $cell ref_name] eq $block ? $cell : [continue]}}]
    if {![llength $copies]} {
        verdict slvt/$block 0 "no copy of $block in $design"
        continue
    }
    lassign [count [children [lindex $copies 0]]] block_total block_slvt block_other
    judge slvt/$block $block_total $block_slvt $block_other
    set all_total [expr {$all_total + [llength $copies] * $block_total}]
    set all_slvt [expr {$all_slvt + [llength $copies] * $block_slvt}]
}
if {[llength $blocks]} {
    judge slvt/all_levels $all_total $all_slvt {}
}

if {$failures} {
    puts "check_slvt: $design FAIL ($failures)"
    exit 1
}
puts "check_slvt: $design PASS"
