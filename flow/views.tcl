source flow/settings.tcl

set build $::env(LAYOUT_DIR)
set final $::env(VIEW_DATABASE)
set handoff $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]

# DESIGN
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $final.odb
source $rc_values
set ::clock_tree_built 1
read_spef ${final}_$corner.spef

# CONSTRAINTS WITHOUT DRIVERS
# The view is timed with the mode's hand-off constraints less their driving cells. A driving cell at a port, the clock ports included, would enter every arc from that port, and the chip adds its own driver in front of the block once more.
set file [open [file join $handoff ${top}_$mode.sdc]]
set lines [lsearch -all -inline -not -glob [split [read $file] \n] set_driving_cell*]
close $file
set view_sdc [file join $build views_${mode}_$corner.sdc]
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file
read_sdc $view_sdc

# ONE CLOCK PER PORT
# The model writer relates every arc of a clock to the clock's first port. With test_clk on clk_core and pclk together, the arcs of the pclk tree came out under clk_core, up to 0.6 ns off. Each further port of such a clock therefore gets a clock of its own with the same waveform and uncertainty, which times every port path as the one clock does.
foreach clock [get_clocks *] {
    set sources [get_property $clock sources]
    if {[llength $sources] < 2} continue
    set name [get_full_name $clock]
    set period [get_property $clock period]
    set waveform [$clock waveform]
    create_clock -name $name -period $period -waveform $waveform [lindex $sources 0]
    foreach port [lrange $sources 1 end] {
        set own ${name}_[get_full_name $port]
        create_clock -name $own -period $period -waveform $waveform $port
        set_propagated_clock [get_clocks $own]
        foreach line [lsearch -all -inline -regexp $lines "^set_clock_uncertainty .* $name\$"] {
            eval [lreplace $line end end $own]
        }
    }
}

# TIMING VIEW
write_timing_model -library_name $view [file join $handoff $view.lib]
