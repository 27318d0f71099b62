source flow/common.tcl
set ::clock_tree_built 1
open_scenes 5_1_grt

set_dont_use $layout_dont_use
set reports [file join $build reports]

# DETAILED ROUTE
detailed_route -output_drc [file join $reports 5_2_route_drc.rpt] \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
set_extraction_rules_file $rcx_rules
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $rcx_rules]

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

# The router's own check, on the wires as they now stand with fill.
set markers [file join $reports 5_2_route_check.rpt]
detailed_route -check_only -output_drc $markers
set file [open $markers]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
set summary [open [file join $reports 5_2_route_summary.txt] w]
puts $summary "router violations $violations"
puts $summary "antenna violations [check_antennas -report_file [file join $reports 5_2_antenna.txt]]"
puts $summary [format "cell area %.0f um2" [cell_area]]
close $summary

save_stage 5_2_route
