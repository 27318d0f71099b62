source flow/common.tcl
open_stage 3_2_spares

set block [ord::get_db_block]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLIP-FLOPS
# Each flip-flop is filed under the tree that clocks it. A first synchroniser stage takes its data from another tree or from a tie cell, and must not end a chain.
set trees {}
set first_stages {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    dict lappend trees [join [clock_root [$inst findITerm CLK]] :] $inst
    if {[is_first_stage $inst]} {
        lappend first_stages $inst
    }
}
set total [tcl::mathop::+ {*}[lmap {tree members} $trees { llength $members }]]
puts "scan stitch: $total flip-flops in trees [dict keys $trees], [llength $first_stages] first synchroniser stages"

# CHAINS BY LOCATION
# The flip-flops are dealt into horizontal stripes of equal count from north to south, one chain a stripe. A chain runs west along the upper half of its stripe and back east along the lower half, so that it starts and ends near its ports on the east edge. Within a stripe the smaller tree comes first and the larger one follows it, so a chain changes tree at most once and ends on the larger tree. A chain that ended on a pclk flip-flop would carry a pclk path to scan_out, which the functional constraints time against clk_core.
set placed {}
foreach {tree members} $trees {
    foreach inst $members {
        lappend placed [list $inst $tree {*}[centre $inst]]
    }
}
set placed [lsort -integer -decreasing -index 3 $placed]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set stripe [lrange $placed $first $last]
    set groups {}
    foreach member $stripe {
        dict lappend groups [lindex $member 1] $member
    }
    set order {}
    set sizes [lmap {tree members} $groups { list $tree [llength $members] }]
    foreach size [lsort -integer -increasing -index 1 $sizes] {
        set members [dict get $groups [lindex $size 0]]
        set half [expr {[llength $members] / 2}]
        set upper [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set lower [lsort -integer -index 2 [lrange $members $half end]]
        lappend order {*}[lmap member [concat $upper $lower] { lindex $member 0 }]
    }

    # A first synchroniser stage at the end of the chain swaps places with the nearest flip-flop of the same tree before it.
    set end [expr {[llength $order] - 1}]
    if {[lindex $order $end] in $first_stages} {
        set tree [join [clock_root [[lindex $order $end] findITerm CLK]] :]
        for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
            set other [lindex $order $k]
            if {$other ni $first_stages && [join [clock_root [$other findITerm CLK]] :] eq $tree} {
                set order [lreplace $order $k $k [lindex $order $end]]
                set order [lreplace $order $end $end $other]
                break
            }
        }
    }
    lappend chains $order
}

# STITCHING
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster $lockup_cell]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set description [open [file join $build scan_chains.txt] w]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set previous_tree ""
    set previous_inst ""
    set entries {}
    foreach inst $order {
        set tree [join [clock_root [$inst findITerm CLK]] :]

        # A lockup latch where the chain changes tree holds the last bit of the old tree until the new one has taken it. It is open while the launching clock is low, and its reset is tied off.
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
            set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$chain]
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$previous_inst getLocation]
                $cell setPlacementStatus PLACED
            }
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set tie_net [odb::dbNet_create $block scan_lockup_high_$chain]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set previous [net_of [$latch findITerm Q] scan_lockup_q_$chain]
            lappend entries "lockup [$latch getName]"
            incr latches
        }
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] scan_q_[$inst getId]]
        lappend entries "$tree [$inst getName]"
        set previous_tree $tree
        set previous_inst $inst
    }

    # The RTL drives scan_out through a buffer from a tie cell. That buffer now takes the chain's last output.
    set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver [$port_net getFirstOutput]
    set driver_inst [$driver getInst]
    set inputs [lmap pin [$driver_inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $inputs] == 1} {
        set old [[lindex $inputs 0] getNet]
        [lindex $inputs 0] connect $previous
    } else {
        $driver disconnect
        set old NULL
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        $buffer setLocation {*}[$previous_inst getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
    }
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[$old getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }

    puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $order]"
    foreach entry $entries {
        puts $description "  $entry"
    }
}
close $description
global_connect
puts "scan stitch: $scan_chains chains of [join [lmap order $chains { llength $order }] {, }] flip-flops, $latches lockup latches"

save_stage 3_3_stitched
write_verilog [file join $build 3_3_stitched.v]
