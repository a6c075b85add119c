source flow/asap7.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set partition_netlist $::env(PARTITION_NETLIST)

# TYPICAL VIEWS
foreach library [concat $std_libs(typical) $slvt_libs(typical) $sram_libs] {
    read_liberty $library
}

# NETLIST AND PARASITICS
# At the top each partition instance takes the partition's own netlist and parasitics. A
# synthesized partition netlist has no parasitics and is reported on pin loads alone.
read_verilog $partition_netlist
if {$level eq "faenzal_pcs"} {
    read_verilog $build/faenzal_pcs/final.v
}
link_design $level
set ::clock_tree_built 1
read_sdc sdc/${level}_func.sdc
set partition_spef [expr {[file normalize $partition_netlist] eq [file normalize $build/pcs_port/final.v] ? "$build/pcs_port/final.spef" : ""}]
if {$level eq "faenzal_pcs"} {
    read_spef $build/faenzal_pcs/final.spef
    if {$partition_spef ne ""} {
        foreach instance [get_cells -filter "ref_name == pcs_port" *] {
            read_spef -path [get_full_name $instance] $partition_spef
        }
    }
} elseif {$partition_spef ne ""} {
    read_spef $partition_spef
}

# POWER BY LEVEL AND GROUP
# Each leaf cell is put in the group that report_power gives it: a memory is a macro, a cell
# whose outputs are all on the clock network is clock, a register is sequential, the rest is
# combinational. Its level is the partition instance it lies in, or the top.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set leaf_groups {}
foreach instance [sta::network_leaf_instances] {
    set name [get_full_name $instance]
    set scope top
    regexp {^(u_port[0-3])/} $name -> scope
    set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
    set clock [expr {[llength $outputs] > 0}]
    foreach pin $outputs {
        if {![sta::is_clock $pin]} {
            set clock 0
            break
        }
    }
    if {[lsearch -exact $sram_masters [get_name [$instance liberty_cell]]] >= 0} {
        set group Macro
    } elseif {$clock} {
        set group Clock
    } elseif {[dict exists $registers $name]} {
        set group Sequential
    } else {
        set group Combinational
    }
    lappend leaf_groups [list $instance $scope $group]
}

proc report_power_by_level {} {
    set scene [sta::cmd_scene]
    set sums [dict create]
    foreach entry $::leaf_groups {
        lassign $entry instance scope group
        lassign [sta::instance_power $instance $scene] internal switching leakage
        dict update sums "$scope $group" sum {
            if {![info exists sum]} {
                set sum {0.0 0.0 0.0}
            }
            lassign $sum sum_internal sum_switching sum_leakage
            set sum [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                [expr {$sum_leakage + $leakage}]]
        }
    }
    dict for {key sum} $sums {
        puts "LEVEL $key [join $sum { }]"
    }
}
