source flow/common.tcl
set ::clock_tree_built 1
open_scenes 4_2_repaired

set_dont_use $layout_dont_use
set reports [file join $build reports]

# LAYERS
# Capacity is cut most on Metal2 and Metal3, which the cells' pins crowd, and least on Metal4 and Metal5, which carry the long buses.
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# FIRST ROUTE
global_route -congestion_report_file [file join $reports 5_1_congestion.rpt] -allow_congestion -verbose
estimate_parasitics -global_routing
set summary [open [file join $reports 5_1_timing_summary.txt] w]
puts $summary "global route, before repair"
report_scenes $summary

# REPAIR ON THE ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# CONSTANT NETS
# Nets held constant by case analysis or a tie show no slew, so only the wire-length bound of design repair at placement has cut them. Their drivers are sized here, as slew repair would have done. The bound is not applied again on the routes: there it took 1,466 more buffers, 7,400 um2, for no gain in slack or slew.
source flow/constant_nets.tcl
size_constant_drivers $constant_stage_reach

buffer_bare_inputs
detailed_placement
check_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file [file join $reports 5_1_antenna.txt]
global_connect

estimate_parasitics -global_routing
puts $summary "\nglobal route, after repair"
report_scenes $summary
puts $summary [format "\ncell area %.0f um2" [cell_area]]
close $summary
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > [file join $reports 5_1_setup_paths.txt]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > [file join $reports 5_1_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 5_1_electrical.txt]
report_clock_gates [file join $reports 5_1_clock_gates.txt]

save_stage 5_1_grt

report_constant_nets [file join $reports 5_1_constant_nets.txt] -global_routing
