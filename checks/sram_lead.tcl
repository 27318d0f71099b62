source checks/design.tcl

# MACRO CLOCK LEAD
# Each macro's clock pin may lead the mean clock arrival of its read-data registers by at most the specification's 0.5 ns, at the slow corner in func mode, on sign-off's extraction where the make file names it. The lead is measured on the latest rising arrivals, as the template read's setup sees them.
set lead_limit 0.5

set wires [time_check_design [dict get $mode_sdc func]]

puts "sram lead, $source, $wires, limit $lead_limit ns"
set failed 0
set macros 0
set registers [all_registers -rise_clock clk_core -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set pattern [$inst getName]
    set name [string map {\\[ [ \\] ]} $pattern]
    set prefix [string range $name 0 end-[string length memory]]rdata
    set arrivals {}
    foreach pin $registers {
        if {[string first $prefix [get_full_name [$pin instance]]] == 0} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        puts "ERROR $name: no read-data registers"
        set failed 1
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set clock_arrival [get_property [get_pins $pattern/A_CLK] arrival_max_rise]
    set lead [expr {$mean - $clock_arrival}]
    set verdict [expr {$lead <= $lead_limit ? "ok" : "over $lead_limit ns"}]
    puts [format "  %-44s clock %.3f ns  %2d read registers %.3f ns  lead %6.3f ns  %s" \
        $name $clock_arrival [llength $arrivals] $mean $lead $verdict]
    if {$lead > $lead_limit} {
        set failed 1
    }
}
if {$macros != 12} {
    puts "ERROR $macros macros, not 12"
    set failed 1
}
if {$failed} {
    puts "sram lead: FAIL"
    exit 1
}
puts "sram lead: PASS"
