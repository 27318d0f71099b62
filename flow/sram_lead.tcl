# Moves each macro's clock pins to an earlier buffer of the clock's tree, so that the macro clocks its read ahead of the registers that take the read data.

# Slow-corner arrival of a rising clock edge at a pin, in ns.
proc lead_arrival {pin} {
    get_property $pin arrival_max_rise
}

# The macro's read-data registers: those that its wrapper names rdata, beside the macro.
proc lead_capture_pins {macro_name clock} {
    set prefix [string range $macro_name 0 end-[string length memory]]rdata
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string first $prefix [get_full_name [$pin instance]]] == 0} {
            lappend pins $pin
        }
    }
    return $pins
}

# A tree buffer whose only sink was a macro now drives nothing. It goes with its net, and so does the buffer before it if that one is left idle in turn. Returns the names of the buffers removed.
proc lead_remove_idle {net} {
    set removed {}
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match clkbuf_* [$driver getName]]} break
        set input [[$driver findITerm A] getNet]
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
    return $removed
}

# Drives the macro's buffer from a tree net, directly or through the delay buffer.
proc lead_connect {driver delay net delayed} {
    set input [$driver findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    set delay_input [$delay findITerm A]
    if {[$delay_input getNet] ne "NULL"} { $delay_input disconnect }
    if {$delayed} {
        $delay_input connect $net
        $input connect [[$delay findITerm X] getNet]
    } else {
        $input connect $net
    }
}

# Whether a tree buffer hangs from the clock port through buffers alone. A buffer below a clock gate would stop the macro's clock whenever the gate closes, and its net can carry the clock's name too.
proc lead_ungated {inst clock} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $clock}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[lsearch -exact $::cts_buffers [[$inst getMaster] getName]] < 0} { return 0 }
    }
    return 0
}

# The small buffer that may go in front of a macro's own, placed at its clock pins and driving a net of its own.
proc lead_delay_buffer {block master index x y site} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clock_delay_$index]
    $delay setLocation [expr {$x / $site * $site}] [expr {$y / $site * $site}]
    $delay setPlacementStatus PLACED
    set delayed_net [odb::dbNet_create $block sram_clock_delayed_$index]
    $delayed_net setSigType CLOCK
    [$delay findITerm X] connect $delayed_net
    return [list $delay $delayed_net]
}

proc lead_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc lead_macro_clocks {clock lead limit reach buffer_master delay_master buffer_delay} {
    set block [ord::get_db_block]
    set clock_pins {A_CLK A_BIST_CLK}
    set count 0

    # Tree buffers of the clock, above every clock gate, that can take one more load.
    set buffers {}
    foreach inst [$block getInsts] {
        # The database escapes the brackets in a name, as a pattern for get_pins needs them.
        set pattern [$inst getName]
        set name [string map {\\[ [ \\] ]} $pattern]
        if {![string match clkbuf_*_$clock $name] || ![lead_ungated $inst $clock]} continue
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] - 1 >= 8} continue
        lappend buffers [list $inst $net [lead_arrival [get_pins $name/X]] $name]
    }
    if {![llength $buffers]} { error "sram lead: no tree buffer of $clock can take a load" }

    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    if {![llength $macros]} { error "sram lead: the design has no macro" }
    foreach inst $macros {
        # The database escapes the brackets in a name, as a pattern for get_pins needs them.
        set pattern [$inst getName]
        set name [string map {\\[ [ \\] ]} $pattern]
        set captures [lead_capture_pins $name $clock]
        if {![llength $captures]} { error "sram lead: $name has no read-data registers" }
        set capture_mean [lead_mean [lmap pin $captures { lead_arrival $pin }]]
        set target [expr {$capture_mean - $lead}]
        set iterms [lmap pin $clock_pins { $inst findITerm $pin }]
        lassign [[lindex $iterms 0] getAvgXY] ok x y
        set old_name [[[lindex $iterms 0] getNet] getName]
        # Each clock pin's net before the move: a tree buffer that fed only this macro's pins is left idle on it.
        set old_nets {}
        foreach iterm $iterms {
            set old_net [$iterm getNet]
            if {$old_net ne "NULL" && [lsearch -exact $old_nets [$old_net getName]] < 0} {
                lappend old_nets [$old_net getName]
            }
        }

        # The macro gets a buffer of its own at its clock pins, so that the tree buffer above takes one small load and its other sinks keep their time.
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] sram_clock_buffer_$count]
        set site [dbu 0.48]
        $driver setLocation [expr {$x / $site * $site}] [expr {$y / $site * $site}]
        $driver setPlacementStatus PLACED
        set local [odb::dbNet_create $block sram_clock_$count]
        $local setSigType CLOCK
        [$driver findITerm X] connect $local
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $local
        }

        # A tree buffer that clocks a read gate arrives early enough to overshoot the lead. A small buffer in front of the macro's own then takes back about 0.1 ns.
        lassign [lead_delay_buffer $block $delay_master $count $x $y $site] delay delayed_net
        incr count

        # Candidates are rated by their arrival, the buffer's own delay and a wire allowance of 0.1 ns a millimetre, and tried in that order until one gives a lead near the aim and under the limit.
        set ranked {}
        foreach entry $buffers {
            lassign $entry buffer net arrival
            lassign [[$buffer findITerm X] getAvgXY] ok bx by
            set distance [expr {[microns [expr {abs($bx - $x) + abs($by - $y)}]]}]
            if {$distance > $reach} continue
            set expected [expr {$arrival + $buffer_delay + 0.0001 * $distance}]
            if {$capture_mean - $expected > $limit} continue
            lappend ranked [list [expr {abs($expected - $target)}] $buffer $net $distance]
        }
        if {![llength $ranked]} { error "sram lead: no tree buffer within $reach um of $name arrives in time" }
        set best {}
        foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
            lassign $candidate gap buffer net distance
            foreach delayed {0 1} {
                lead_connect $driver $delay $net $delayed
                estimate_parasitics -placement
                set actual [expr {$capture_mean - [lead_arrival [get_pins $pattern/A_CLK]]}]
                if {$actual <= $limit - 0.1 && ($best eq "" || abs($actual - $lead) < abs([lindex $best 0] - $lead))} {
                    set best [list $actual $net $distance $delayed]
                }
                if {$actual <= $limit - 0.1} break
            }
            if {$best ne "" && abs([lindex $best 0] - $lead) <= 0.05} break
        }
        if {$best eq ""} { error "sram lead: no tried tree buffer keeps $name under [expr {$limit - 0.1}] ns" }
        lassign $best actual net distance delayed
        lead_connect $driver $delay $net $delayed
        if {!$delayed} {
            odb::dbNet_destroy $delayed_net
            odb::dbInst_destroy $delay
        }
        set index [lsearch -index 1 $buffers $net]
        set buffers [lreplace $buffers $index $index]
        set removed {}
        foreach old_net $old_nets {
            # An earlier removal may have taken this net already.
            set net_left [$block findNet $old_net]
            if {$net_left ne "NULL"} { lappend removed {*}[lead_remove_idle $net_left] }
        }
        if {[llength $removed]} {
            puts "sram lead: [join $removed { }] left without a load and removed"
        }
        foreach gone $removed {
            set index [lsearch -index 3 $buffers $gone]
            if {$index >= 0} { set buffers [lreplace $buffers $index $index] }
        }
        estimate_parasitics -placement
        set arrival [lead_arrival [get_pins $pattern/A_CLK]]
        set actual [expr {$capture_mean - $arrival}]

        # Removing the idle tree buffers lightens the tree above the macro, and its clock can then arrive early enough to pass the bound that the candidates were held to. The small buffer then goes in front after all.
        if {!$delayed && $actual > $limit - 0.1} {
            lassign [lead_delay_buffer $block $delay_master [expr {$count - 1}] $x $y $site] delay delayed_net
            lead_connect $driver $delay $net 1
            set delayed 1
            estimate_parasitics -placement
            set arrival [lead_arrival [get_pins $pattern/A_CLK]]
            set actual [expr {$capture_mean - $arrival}]
        }
        set through [expr {$delayed ? "[$delay getName] and [$driver getName]" : [$driver getName]}]
        puts [format "sram lead: %s from %s to %s through %s (%.0f um), clock %.3f ns, read registers %.3f ns, lead %.3f ns" \
            $name $old_name [$net getName] $through $distance $arrival $capture_mean $actual]
        if {$actual > $limit} { error [format "sram lead: %s leads by %.3f ns, over %.3f" $name $actual $limit] }
    }
}
