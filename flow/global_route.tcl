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

# LONG WIRES ON SMALL DRIVERS
# Setup repair can leave a small buffer or inverter driving a long wire where design repair sees no slew to mend: on the scan_mode register's fanout, which case analysis holds constant in every mode, a buf_1 drove 1.5 mm and sign-off read 2.5 to 2.75 ns at its far inverters against the 2.51 ns limit. Every such driver whose pins span more than the reach below takes the four-times size of its cell.
set long_wire_drivers 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_[12]$} $master -> family]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span <= $long_wire_span} continue
    $inst swapMaster [[ord::get_db] findMaster ${family}_4]
    incr long_wire_drivers
}
puts "long wires: $long_wire_drivers small drivers upsized"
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
