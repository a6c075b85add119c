source flow/asap7.tcl
set level $::env(LEVEL)
set build $::env(BUILD)

# TYPICAL VIEWS
foreach library [concat $std_libs(typical) $slvt_libs(typical) $sram_libs] {
    read_liberty $library
}

# NETLIST AND PARASITICS
# At the top each partition instance takes the partition's own netlist and parasitics.
read_verilog $build/pcs_port/final.v
if {$level eq "faenzal_pcs"} {
    read_verilog $build/faenzal_pcs/final.v
}
link_design $level
set ::clock_tree_built 1
read_sdc sdc/${level}_func.sdc
if {$level eq "faenzal_pcs"} {
    read_spef $build/faenzal_pcs/final.spef
    foreach instance [get_full_name [get_cells -filter "ref_name == pcs_port" *]] {
        read_spef -path $instance $build/pcs_port/final.spef
    }
} else {
    read_spef $build/pcs_port/final.spef
}
