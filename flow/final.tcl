source flow/common.tcl
set ::clock_tree_built 1
open_scenes 5_2_route

set reports [file join $build reports]

# PARASITICS
# The kit's extraction rules are nominal. The slow corner takes 12% more capacitance and the fast corner 12% less, the spread of the kit's other rule sets, as sign-off reads them.
extract_parasitics -ext_model_file $rcx_rules
set nominal [file join $build final_typ.spef]
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [file join $build final_$corner.spef]
    set file [open $spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    foreach mode $timing_modes {
        read_spef -corner ${mode}_$corner $spef
    }
}
unset text

# REPORTS
set summary [open [file join $reports final_summary.txt] w]
report_scenes $summary
puts $summary [format "\ncell area %.0f um2" [cell_area]]
puts $summary ""
report_latencies $summary {clk_core pclk tck}
set_mode shift
report_latencies $summary {test_clk}
set_mode func
close $summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > [file join $reports final_setup_paths.txt]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > [file join $reports final_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_electrical.txt]
report_clock_gates [file join $reports final_clock_gates.txt]

save_stage final
write_def [file join $build final.def]
write_verilog [file join $build final.v]
