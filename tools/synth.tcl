source flow/settings.tcl

set build $::env(SYNTH_DIR)
set offsets $::env(OFFSETS)
set rtl_files $::env(RTL_FILES)
file mkdir $build

set_thread_count $threads

# LIBRARIES
# The cell library comes first because it sets the units, and the macros' slow views follow it.
read_liberty $slow_lib
foreach lib $macro_slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
flow_source $rc_values
set_dont_use -quiet $synth_dont_use
unset_dont_use $kept_cells

# DESIGN RULES
# Registers keep their names, their polarity and their equal or constant twins, so that sign-off's register-by-register proof against the RTL finds every one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top -parameter OFFSETS=$offsets {*}$rtl_files
read_sdc -read_dir /opt/signoff $func_sdc

# Data paths are built against a late derate 15% above the layout's. At 10% above, synthesis built the correlator's and the updater's products and the peak fit's sums with ripple carries that its estimate let pass, and routing at 130 MHz missed by up to 0.16 ns; at 20% above the routed design kept about 0.1 ns, for 1% more cell area.
set_timing_derate -late -cell_delay 1.20

# Clock gates that the RTL instantiates stay, also where an enable is constant.
foreach cell $kept_cells {
    set_dont_touch [get_cells -hierarchical -quiet -filter "ref_name == $cell" *]
}

synthesize -stages $build/synth_stages

# REPORTS
report_results > $build/synth_results.txt
report_cell_usage > $build/synth_cells.txt
report_checks -path_count 20 > $build/synth_paths.txt
write_register_record $build/synth_registers.tsv

set cells 0
set buffers 0
set cell_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr cells
    if {[get_property $cell is_buffer]} { incr buffers }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
}
set summary [open $build/synth_summary.txt w]
puts $summary "offsets $offsets"
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary "cells_without_buffers [expr {$cells - $buffers}]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
close $summary

write_netlist [file join $build $top.v]
