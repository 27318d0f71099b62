source flow/common.tcl

set mode $::env(CHECK_MODE)
set failures 0

# NAMES
# Every name in the mode's constraints must match something in the stitched design.
read_db [file join $build $::env(CHECK_STAGE).odb]
set messages ""
with_output_to_variable messages { read_sdc [dict get $mode_sdc $mode] }
foreach line [split $messages \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        puts "FAIL $mode: $line"
        incr failures
    }
}

# ENDPOINTS
# Every register data pin and output must be timed, every register must see exactly one clock, and no loop may be left for the timer to cut.
source $rc_values
estimate_parasitics -placement
set report ""
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
foreach line [split $report \n] {
    if {[regexp {^Warning} $line]} {
        puts "FAIL $mode: $line"
        incr failures
    }
}

puts "check constraints $mode: failures $failures"
exit [expr {$failures > 0}]
