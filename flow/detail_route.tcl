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
if {$routed_corner_rules} {
    # Setup is repaired on the slow corner's wires and hold on the fast corner's, each read as sign-off reads it: the kit's nominal rules with every capacitance 12% higher or lower. The copies are written into the build folder.
    proc corner_rules {scale name} {
        set source [open $::rcx_rules]
        set path [file join $::build rules_$name.rules]
        set copy [open $path w]
        foreach line [split [read $source] \n] {
            if {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance] && [string is double $distance]} {
                set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
            }
            puts $copy $line
        }
        close $source
        close $copy
        return $path
    }
    set slow_rules [corner_rules 1.12 slow]
    set fast_rules [corner_rules 0.88 fast]
    repair_routed_timing -setup_margin $routed_setup_margin -skip_hold -extract_args [list -ext_model_file $slow_rules]
    repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $fast_rules]
    repair_routed_timing -setup_margin $routed_setup_margin -skip_hold -extract_args [list -ext_model_file $slow_rules]
    set_extraction_rules_file $rcx_rules
} else {
    repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $rcx_rules]
}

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
