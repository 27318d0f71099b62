source checks/design.tcl

set output $::env(CHAIN_OUTPUT)

# BACKWARD TRACE
# A chain is followed from its scan_out port back to a scan_in port. Each step passes one driving cell: a scan flip-flop continues from SCD, a lockup latch from D, and a buffer, delay cell or inverter from its only input. Anything else ends the trace with an error.
proc trace_chain {chain} {
    set port [[ord::get_db_block] findBTerm scan_out\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "chain $chain: no net on scan_out\[$chain\]"
    }
    set net [$port getNet]
    set entries {}
    set inversions 0
    for {set step 0} {$step < 100000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [lreverse $entries] $inversions]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "chain $chain: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {$pin eq "Q_N"} {
            incr inversions
        }
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend entries [list flop [lindex [clock_root [$inst findITerm CLK]] 0] [$inst getName]]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[$inst findITerm GATE_N] ne "NULL"} {
            lappend entries [list lockup [lindex [clock_root [$inst findITerm GATE_N]] 0] [$inst getName]]
            set net [[$inst findITerm D] getNet]
        } else {
            set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            if {[llength $inputs] != 1 || ![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                error "chain $chain: stops at [$inst getName] ($master)"
            }
            if {[string match sg13g2_inv* $master]} {
                incr inversions
            }
            set net [[lindex $inputs 0] getNet]
        }
        if {$net eq "NULL"} {
            error "chain $chain: [$inst getName] has an open input"
        }
    }
    error "chain $chain: no scan_in port within $step cells"
}

# DESCRIPTION
set chains 0
while {[$block findBTerm scan_out\[$chains\]] ne "NULL"} {
    incr chains
}
set scan_flops [llength [lmap inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { set inst } else continue }]]

set lines [list \
    "# Scan chains of $top, traced by checks/scan_chains.tcl from $source" \
    "# chain NUMBER SCAN_IN SCAN_OUT length FLOPS lockups LATCHES inverting 0|1" \
    "# then one line a cell from scan_in to scan_out: POSITION CLOCK FLOP, or lockup CLOCK LATCH" \
    ""]
set total 0
set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
    if {[catch {trace_chain $chain} result]} {
        puts "ERROR $result"
        incr failed
        continue
    }
    lassign $result scan_in entries inversions
    set flops [llength [lsearch -all -index 0 $entries flop]]
    set latches [expr {[llength $entries] - $flops}]
    if {$scan_in ne "scan_in\[$chain\]"} {
        puts "ERROR chain $chain: starts at $scan_in"
        incr failed
    }
    lappend lines "chain $chain $scan_in scan_out\[$chain\] length $flops lockups $latches inverting [expr {$inversions % 2}]"
    set position 0
    foreach entry $entries {
        lassign $entry kind clock name
        if {$kind eq "flop"} {
            lappend lines "  [incr position] $clock $name"
        } else {
            lappend lines "  lockup $clock $name"
        }
    }
    incr total $flops
    puts "chain $chain: $flops flip-flops, $latches lockup latches"
}
if {$total != $scan_flops} {
    puts "ERROR the chains hold $total of $scan_flops scan flip-flops"
    incr failed
}
if {$chains == 0 || $failed} {
    puts "scan chains: FAIL"
    exit 1
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file [join $lines \n]
close $file
puts "scan chains: $chains chains, $total flip-flops, written to $output"
