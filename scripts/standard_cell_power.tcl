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
