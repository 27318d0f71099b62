source flow/settings.tcl

set build $::env(LAYOUT_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)

# DESIGN
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db [file join $build final.odb]
source $rc_values
set ::clock_tree_built 1
read_spef [file join $build final_$corner.spef]

# CONSTRAINTS WITHOUT DRIVERS
# The view is timed with the hand-off func constraints less their driving cells. A driving cell at a port, the clock ports included, would enter every arc from that port, and the chip adds its own driver in front of the block once more.
set file [open [file join $handoff ${top}_func.sdc]]
set lines [lsearch -all -inline -not -glob [split [read $file] \n] set_driving_cell*]
close $file
set view_sdc [file join $build views_func_$corner.sdc]
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file
read_sdc $view_sdc

# TIMING VIEW AND PARASITICS
write_timing_model -library_name ${top}_$corner [file join $handoff ${top}_$corner.lib]
file copy -force [file join $build final_$corner.spef] [file join $handoff ${top}_$corner.spef]
