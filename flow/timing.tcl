source flow/common.tcl
open_scenes 3_4_placed

# Clocks are ideal until the tree is built. Wires are estimated from the placement, and the constraints carry the derates and uncertainty.
estimate_parasitics -placement

set reports [file join $build reports]
file mkdir $reports
set main [lindex [get_scenes] [lsearch -exact [lmap scene [get_scenes] { $scene name }] func_slow]]
set summary [open [file join $reports 3_5_timing_summary.txt] w]
puts $summary "corner slow_1p08V_125C, placed, ideal clocks"
puts $summary "setup_wns_ns [format %.3f [expr {[sta::worst_slack_scene $main max] * 1e9}]]"
puts $summary "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $main max] * 1e9}]]"
puts $summary "hold_wns_ns [format %.3f [expr {[sta::worst_slack_scene $main min] * 1e9}]]"
puts $summary "hold_tns_ns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $main min] * 1e9}]]"
puts $summary ""
report_scenes $summary
close $summary

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > [file join $reports 3_4_setup_paths.txt]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > [file join $reports 3_4_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 3_4_electrical.txt]
report_design_area > [file join $reports 3_4_area.txt]
report_clock_gates [file join $reports 3_5_clock_gates.txt]

# CONSTANT NETS
source flow/constant_nets.tcl
report_constant_nets [file join $reports 3_5_constant_nets.txt] -placement
