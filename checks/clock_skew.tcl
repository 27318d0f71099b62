source checks/design.tcl

set mode $::env(CHECK_MODE)
set skew_limit 0.6

# TIMING SET-UP
set wires [time_check_design [dict get $mode_sdc $mode]]

# TREE
# A register clock net with hundreds of sinks means that no tree has been built. Skew is still measured there, but it says nothing about the tree, so the check fails.
set widest 0
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set sinks [llength [$net getITerms]]
    if {$sinks > $widest} {
        set widest $sinks
    }
}
set tree [expr {$widest <= 200}]

# ARRIVALS BY DOMAIN
# Latest arrival of the clock at every flip-flop and latch clock pin, at the slow corner. The earlier of the rising and falling arrivals is the one from the source's rising edge, also behind an inverter. Macro clock pins are left out, because they may lead their capture registers on purpose.
set failed [expr {!$tree}]
puts "clock skew, $source, mode $mode, $wires, widest register clock net $widest sinks"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {[llength $arrivals] == 0} {
        puts "ERROR $name: no register clock pins"
        set failed 1
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early early_pin
    lassign [lindex $arrivals end] late late_pin
    set skew [expr {$late - $early}]
    set verdict [expr {$skew <= $skew_limit ? "ok" : "over $skew_limit ns"}]
    puts [format "  %-9s %5d pins  skew %.3f ns  %s  (earliest %.3f at %s, latest %.3f at %s)" \
        $name [llength $arrivals] $skew $verdict $early $early_pin $late $late_pin]
    if {$skew > $skew_limit} {
        set failed 1
    }
}
if {!$tree} {
    puts "ERROR $source has no clock tree, so the skew limit is unchecked"
}
if {$failed} {
    puts "clock skew: FAIL"
    exit 1
}
puts "clock skew: PASS"
