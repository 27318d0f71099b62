source flow/common.tcl
open_stage 3_1_global

set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# STANDARD-CELL AREA
# A point moves to the nearest place on a row, so that no group lands in a macro or its halo.
set rows [lmap row [$block getRows] { $row getBBox }]

proc on_rows {point} {
    lassign $point x y
    set best {}
    set best_distance inf
    foreach box $::rows {
        set px [expr {min(max($x, [$box xMin]), [$box xMax] - [dbu 20.0])}]
        set py [$box yMin]
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $best_distance} {
            set best_distance $d
            set best [list $px $py]
        }
    }
    return $best
}

# REGISTERS BY CLOCK
# Each function register is filed under the port that clocks it, with its place after global placement.
set registers {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    dict lappend registers [lindex [clock_root [$inst findITerm CLK]] 0] $inst
}
set sites [lmap inst [concat {*}[dict values $registers]] { centre $inst }]
puts "spares: [llength $sites] registers, [join [lmap {clock members} $registers { format "%s %d" $clock [llength $members] }] {, }]"

# GROUP PLACES
# A grid of at most the given pitch over the core, each point moved onto the rows, keeps the points that have a register within the reach and no kept point within half of it. Then, while some register is farther than the reach from every group, a group goes to the farthest one.
set core [$block getCoreArea]
set reach [dbu $spare_reach]
set columns [expr {int(ceil(([$core dx]) / double([dbu $spare_pitch])))}]
set lines [expr {int(ceil(([$core dy]) / double([dbu $spare_pitch])))}]
set groups {}
for {set row 0} {$row < $lines} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set point [on_rows [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
            [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $lines}]]]
        set near 0
        foreach site $sites {
            if {[distance $site $point] <= $reach} {
                set near 1
                break
            }
        }
        foreach other $groups {
            if {[distance $other $point] < $reach / 2} {
                set near 0
            }
        }
        if {$near} {
            lappend groups [lmap value $point { expr {int($value)} }]
        }
    }
}
set gridded [llength $groups]

proc nearest_group {site} {
    set best inf
    foreach point $::groups {
        set best [expr {min($best, [distance $site $point])}]
    }
    return $best
}

while 1 {
    set farthest {}
    set farthest_distance 0
    foreach site $sites {
        set d [nearest_group $site]
        if {$d > $farthest_distance} {
            set farthest_distance $d
            set farthest $site
        }
    }
    if {$farthest_distance <= $reach} break
    lappend groups [on_rows $farthest]
}
puts [format "spares: %d groups on the grid, %d added for reach, farthest register %.1f um from a group" \
    $gridded [expr {[llength $groups] - $gridded}] [microns $farthest_distance]]

# APB AND TAP GROUPS
# The pclk and tck flip-flops stand in groups of their own, the first beside the register of the domain nearest to the domain's mean place. While a register of the domain is farther than the reach from each of its groups, another group goes to the farthest one.
proc middle {insts} {
    set points [lmap inst $insts { centre $inst }]
    set mean [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
    set best {}
    set best_distance inf
    foreach point $points {
        if {[distance $point $mean] < $best_distance} {
            set best_distance [distance $point $mean]
            set best $point
        }
    }
    on_rows $best
}

set named {}
set index 0
foreach point $groups {
    lappend named [format g%02d $index] $point clk_core
    incr index
}
foreach {clock prefix} {pclk apb tck tap} {
    set members [dict get $registers $clock]
    set points [list [middle $members]]
    while 1 {
        set farthest {}
        set farthest_distance 0
        foreach inst $members {
            set site [centre $inst]
            set d [tcl::mathfunc::min {*}[lmap point $points { distance $site $point }]]
            if {$d > $farthest_distance} {
                set farthest_distance $d
                set farthest $site
            }
        }
        if {$farthest_distance <= $reach} break
        lappend points [on_rows $farthest]
    }
    set index 0
    foreach point $points {
        lappend named $prefix[expr {$index ? $index : ""}] $point $clock
        incr index
    }
    puts [format "spares: %d groups for %s, farthest register %.1f um from one" [llength $points] $clock [microns $farthest_distance]]
}

# DOMAIN NETS
# A spare flip-flop takes its clock from the port's net and its reset from the nearest register of its domain that is reset like most of the domain's reset registers. Registers without a reset have their pin tied high and do not count.
set scan_enable [[$block findBTerm scan_en] getNet]

proc reset_source {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} { return "" }
    lassign [source_of $net] kind from
    if {$kind eq "logic" && [string match *tie* [[$from getMaster] getName]]} { return "" }
    if {$kind in {flop logic}} { return [$from getName] }
    return $from
}

set reset_sets {}
foreach {clock members} $registers {
    set counts {}
    foreach inst $members {
        if {[$inst findITerm RESET_B] eq "NULL"} continue
        set source [reset_source $inst]
        if {$source ne ""} {
            dict incr counts $source
        }
    }
    set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    dict set reset_sets $clock [lmap inst $members {
        if {[$inst findITerm RESET_B] ne "NULL" && [reset_source $inst] eq $main} { set inst } else continue
    }]
    puts "spares: $clock resets from $main"
}

proc domain_reset {clock point} {
    set best ""
    set best_distance inf
    foreach inst [dict get $::reset_sets $clock] {
        set d [distance [centre $inst] $point]
        if {$d < $best_distance} {
            set best_distance $d
            set best $inst
        }
    }
    [$best findITerm RESET_B] getNet
}

# CELLS
# Every input is tied low, one tie cell to at most eight pins, as the ECO stage shares them. Gates and ties are dont_touch, so that repair and sweeps keep them. Flip-flops stay free for the tree builder, and the clk_core and pclk ones are scan flip-flops that join the chains.
set tie_master [$db findMaster $spare_input_tie]
set spare_count 0
set tie_count 0
set kept {}
file mkdir [file join $build reports]
set report [open [file join $build reports 3_2_spares.txt] w]
foreach {group point clock} $named {
    set cells {}
    foreach {kind master count} [concat $spare_gates [dict get $spare_flops $clock]] {
        for {set k 0} {$k < $count} {incr k} {
            lappend cells $kind $master
        }
    }

    set numbers {}
    set tie_loads $spare_tie_fanout
    set ties 0
    foreach {kind master} $cells {
        dict incr numbers $kind
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_[dict get $numbers $kind]]
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        if {[$inst findITerm CLK] eq "NULL"} {
            lappend kept $inst
        }
        incr spare_count

        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch -- [[$iterm getMTerm] getName] {
                CLK { $iterm connect [[$block findBTerm $clock] getNet] }
                RESET_B { $iterm connect [domain_reset $clock $point] }
                SCE { $iterm connect $scan_enable }
                SCD {}
                default {
                    if {$tie_loads == $spare_tie_fanout} {
                        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$ties]
                        $tie setLocation {*}$point
                        $tie setPlacementStatus PLACED
                        lappend kept $tie
                        set tie_net [odb::dbNet_create $block spare_${group}_low_$ties]
                        [$tie findITerm L_LO] connect $tie_net
                        set tie_loads 0
                        incr ties
                    }
                    $iterm connect $tie_net
                    incr tie_loads
                }
            }
        }
    }
    incr tie_count $ties
    puts $report [format "%-4s %9.1f %9.1f  %-8s %s, %d ties" $group [microns [lindex $point 0]] [microns [lindex $point 1]] \
        $clock [join [lmap {kind count} $numbers { format "%s %d" $kind $count }] {, }] $ties]
}
close $report
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts "spares: [expr {[llength $named] / 3}] groups, $spare_count spare cells, $tie_count tie cells for their inputs"

save_stage 3_2_spares
