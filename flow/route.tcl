source flow/load.tcl
read_views {slow fast}
read_design 4_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# GLOBAL ROUTE
# The route stops with an error on any overflow, and the congestion report then lists the
# overflowing tiles.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
report_stage 5_1_global_route {slow fast}

# REPAIR AT GLOBAL ROUTE
# Wire parasitics from the routes replace the placement estimate. Setup with LVT first and
# SLVT only if it still lies under the level's setup margin, then hold at both corners in the modes that share the
# functional clocks. Slew keeps a margin of 25%, since the extracted wires come out slower
# than the route estimate. As at placement, the mode ports' trees are repaired with their case
# analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode mbist_mode}]
repair_design -slew_margin 25
read_constraints
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -verbose
if {[worst_slack -max] < $::setup_margin} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -verbose
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# Setup in the other modes that the level's settings name. At the top of r07 the mbist mode's
# port budgets, which follow that mode's register arrivals, left an input 2.9 ps short.
if {[info exists setup_modes]} {
    foreach mode $setup_modes {
        read_constraints $mode
        repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -verbose
    }
    read_constraints
}
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_route_congestion_repaired.rpt
global_connect
check_supplies
estimate_parasitics -global_routing
report_stage 5_2_repaired {slow fast}

# DETAILED ROUTE
detailed_route -output_drc $out/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

set violations 0
if {[file exists $out/5_route_drc.rpt]} {
    set handle [open $out/5_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "route: $violations DRC violations after detailed route"

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to find nothing.
# Jumpers are the only repair, since the library has no diode cell.
if {[check_antennas -report_file $out/5_route_antennas.rpt]} {
    repair_antennas -jumper_only
    detailed_route -output_drc $out/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    check_antennas -report_file $out/5_route_antennas.rpt
}

write_stage 5_route
