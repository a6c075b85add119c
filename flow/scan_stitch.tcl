set block [ord::get_db_block]

# DOMAINS
# The constraints give the clock of every chain by scan port bit (scan_chain_clocks), and a
# chain holds only flops of that clock.
set chain_bits [lrange $::scan_chain_clocks $scan_port_offset [expr {$scan_port_offset + $scan_chains - 1}]]
set domain {}
foreach clock [lsort -unique $chain_bits] {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domain $clock $inst
        }
    }
}
set flops [dict create]
dict for {clock insts} $domain {
    foreach inst $insts {
        if {[dict exists $flops $inst]} {
            error "scan flop [$inst getName] is clocked by [dict get $flops $inst] and $clock"
        }
        dict set flops $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $flops $inst]} {
        error "scan flop [$inst getName] has no clock of the chain plan"
    }
}

set async_names [lmap port $::async_inputs {get_full_name $port}]

# A synchronizer's first stage samples an asynchronous input or another domain's flop, possibly
# through buffers and inverters that synthesis or placement put on the way.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::async_names} {
                return 1
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict exists $::flops $driver]} {
                return [expr {[dict get $::flops $driver] ne [dict get $::flops $inst]}]
            }
            if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# ORDER
# A domain's flops are cut into as many vertical strips as it has chains, and each strip is
# walked as a serpentine over 5 um bands.
set chains {}
foreach clock [lsort -unique $chain_bits] {
    set bits [lmap index [lsearch -all $chain_bits $clock] {expr {$scan_port_offset + $index}}]
    set members [dict get $domain $clock]
    set count [llength $bits]
    if {[llength $members] > $count * $scan_max_length} {
        error "$clock has [llength $members] scan flops, more than $count chains of $scan_max_length"
    }
    set by_x [lsort -real -command {apply {{a b} {expr {[lindex [center $a] 0] < [lindex [center $b] 0] ? -1 : 1}}}} $members]
    set per_chain [expr {int(ceil(double([llength $members]) / $count))}]
    foreach bit $bits {
        set strip [lrange $by_x 0 [expr {$per_chain - 1}]]
        set by_x [lrange $by_x $per_chain end]
        set keyed {}
        foreach inst $strip {
            lassign [center $inst] x y
            set band [expr {int($y / 5.0)}]
            lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
        }
        set ordered [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}]

        # No chain ends on a synchronizer's first stage.
        for {set index [expr {[llength $ordered] - 1}]} {$index >= 0 && [first_stage [lindex $ordered $index]]} {incr index -1} {}
        if {$index < 0} {
            error "chain $bit holds first stages only"
        }
        set last [lindex $ordered $index]
        set ordered [lreplace $ordered $index $index]
        lappend ordered $last
        lappend chains $bit $clock $ordered
    }
}

# STITCHING
# The SDFH cells have QN only, so each chain inverts at every stage.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $out/scan_chains.txt w]
foreach {bit clock ordered} $chains {
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_net_[$inst getName]"]
        }
        set previous [$output getNet]
    }

    # Synthesis ties the scan outputs low, possibly on one shared net and behind buffers. Each
    # output gets a net of its own, driven by a buffer from the last flop. The old driver chain
    # goes, tie and buffers, as far back as it has no other loads: a buffer left on a net of the
    # port's name would drive the port a second time in the written netlist.
    set port [$block findBTerm "scan_out\[$bit\]"]
    set tied [$port getNet]
    $port disconnect
    while {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            set upstream "NULL"
        } elseif {[string match BUF* $master]} {
            set upstream [[$driver findITerm A] getNet]
        } else {
            break
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $upstream
    }
    set port_net [odb::dbNet_create $block "scan_out_net_$bit"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [center [lindex $ordered end]] x y
    $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $buffer setPlacementStatus PLACED

    puts $report "$bit $clock [llength $ordered] [lmap inst $ordered {$inst getName}]"
}
close $report
puts "scan: [expr {[llength $chains] / 3}] chains stitched, lengths [lmap {bit clock ordered} $chains {llength $ordered}]"
