source flow/common.tcl
set ::clock_tree_built 1
open_scenes 4_1_cts

set_dont_use $layout_dont_use
estimate_parasitics -placement
set reports [file join $build reports]
set summary [open [file join $reports 4_2_timing_summary.txt] w]
puts $summary "after the tree, before repair"
report_scenes $summary

# SETUP
repair_timing -setup -setup_margin $setup_margin

# HOLD
# Hold is repaired in every mode at both corners at once. The margin covers the SRAM inputs, whose hold at the slow corner is close to 1 ns.
set before [cell_area]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set hold_area [expr {[cell_area] - $before}]

buffer_bare_inputs

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

puts $summary "\nafter repair"
report_scenes $summary
puts $summary [format "\nhold repair added %.0f um2, %.2f%% of %.0f um2 of cells" $hold_area [expr {100.0 * $hold_area / [cell_area]}] [cell_area]]
close $summary
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > [file join $reports 4_2_setup_paths.txt]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > [file join $reports 4_2_hold_paths.txt]
report_clock_gates [file join $reports 4_2_clock_gates.txt]

save_stage 4_2_repaired
