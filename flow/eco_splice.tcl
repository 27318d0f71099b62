source flow/common.tcl
source [file join $build eco_nets.tcl]
read_db [file join $build eco_connected.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set held_layers {Metal4 Metal5 TopMetal1 TopMetal2 Via3 Via4 TopVia1 TopVia2}
set reports [file join $build reports]
file mkdir $reports

proc fail {message} {
    puts "eco splice: FAIL $message"
    exit 1
}

proc wire_shapes {net} {
    set result {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $result
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lappend result [list [[$shape getTechVia] getName] {*}[$shape getViaXY]]
        } else {
            lappend result [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort -unique $result
}

proc held_shapes {shapes} {
    lmap shape $shapes {
        set name [lindex $shape 0]
        set layer [$::tech findLayer $name]
        if {$layer eq "NULL"} {
            set via [$::tech findVia $name]
            set bottom [[$via getBottomLayer] getName]
            if {$bottom in {Metal1 Metal2}} continue
        } elseif {$name ni $::held_layers} {
            continue
        }
        set shape
    }
}

# A shape is kept when the shapes of the same layer, or the same via at the same place, cover it. The router splits a segment where a branch joins it.
proc covered {shape shapes} {
    if {[llength $shape] == 3} {
        return [expr {$shape in $shapes}]
    }
    lassign $shape layer x1 y1 x2 y2
    set pieces {}
    foreach other $shapes {
        lassign $other other_layer a1 b1 a2 b2
        if {[llength $other] != 5 || $other_layer ne $layer} continue
        set a1 [expr {max($a1, $x1)}]
        set b1 [expr {max($b1, $y1)}]
        set a2 [expr {min($a2, $x2)}]
        set b2 [expr {min($b2, $y2)}]
        if {$a1 < $a2 && $b1 < $b2} {
            lappend pieces [list $a1 $b1 $a2 $b2]
        }
    }
    set xs [lsort -integer -unique [concat $x1 $x2 {*}[lmap piece $pieces {list [lindex $piece 0] [lindex $piece 2]}]]]
    set ys [lsort -integer -unique [concat $y1 $y2 {*}[lmap piece $pieces {list [lindex $piece 1] [lindex $piece 3]}]]]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach piece $pieces {
                lassign $piece a1 b1 a2 b2
                if {$cx > $a1 && $cx < $a2 && $cy > $b1 && $cy < $b2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

# SCRATCH WIRES
# The changed nets' wiring is read from the scratch session's DEF, net by net.
set file [open [file join $build eco_scratch.def]]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set section [string range $text $start [string first "\nEND NETS" $text $start]]
set routes {}
foreach entry [lrange [split [string map [list "\n    - " \x01] $section] \x01] 1 end] {
    set name [lindex [split [string trimleft $entry] " "] 0]
    set name [string map {\\ ""} $name]
    set routed [string first "+ ROUTED" $entry]
    if {$routed >= 0} {
        dict set routes $name [string range $entry [expr {$routed + 8}] end]
    }
}

proc replay {net route} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) " ";" " "} $route]]
    set last_x 0
    set last_y 0
    set count [llength $tokens]
    for {set i 0} {$i < $count} {incr i} {
        set token [lindex $tokens $i]
        if {$token eq "NEW"} {
            incr i
            set layer [$::tech findLayer [lindex $tokens $i]]
            if {$layer eq "NULL"} {
                fail "[$net getName]: unknown layer [lindex $tokens $i]"
            }
            $encoder newPath $layer ROUTED
        } elseif {$i == 0} {
            set layer [$::tech findLayer $token]
            if {$layer eq "NULL"} {
                fail "[$net getName]: unknown layer $token"
            }
            $encoder newPath $layer ROUTED
        } elseif {$token eq "("} {
            set fields {}
            incr i
            while {[lindex $tokens $i] ne ")"} {
                lappend fields [lindex $tokens $i]
                incr i
            }
            lassign $fields x y extension
            if {$x eq "*"} {
                set x $last_x
            }
            if {$y eq "*"} {
                set y $last_y
            }
            set last_x $x
            set last_y $y
            if {$extension ne ""} {
                $encoder addPoint $x $y $extension
            } else {
                $encoder addPoint $x $y
            }
        } elseif {$token eq "RECT"} {
            set deltas [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
            $encoder addRect {*}$deltas
            incr i 6
        } elseif {[$::tech findVia $token] ne "NULL"} {
            $encoder addTechVia [$::tech findVia $token]
        } else {
            fail "[$net getName]: unread routing word $token"
        }
    }
    $encoder end
}

# SPLICE
# Nets routed anew take the scratch wire whole. A branch net takes it too, and must keep every shape it had.
foreach name [concat $eco_rerouted $eco_branched] {
    if {![dict exists $routes $name]} {
        fail "$name has no wire in the scratch design"
    }
    set net [$block findNet $name]
    set before [wire_shapes $net]
    replay $net [dict get $routes $name]
    set after [wire_shapes $net]
    foreach shape $before {
        if {![covered $shape $after]} {
            fail "$name lost its shape $shape"
        }
    }
    set frozen_before [held_shapes $before]
    foreach shape [held_shapes $after] {
        if {![covered $shape $frozen_before]} {
            fail "$name has new wire on a frozen layer: $shape"
        }
    }
    puts [format "eco splice: %-20s %3d shapes before, %3d after" $name [llength $before] [llength $after]]
}

# CHECKS
# The router's own check and the antenna check run on the whole design as it now stands.
set markers [file join $reports eco_route_check.rpt]
detailed_route -check_only -output_drc $markers
set file [open $markers]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
set opens [check_wiring]
set antennas [check_antennas -report_file [file join $reports eco_antenna.txt]]
set summary [open [file join $reports eco_summary.txt] w]
puts $summary "nets routed anew [llength $eco_rerouted]: $eco_rerouted"
puts $summary "nets branched [llength $eco_branched]: $eco_branched"
puts $summary "router violations $violations"
puts $summary "wiring faults $opens ($eco_start_wiring_faults in the start database)"
puts $summary "antenna violations $antennas"
puts $summary [format "cell area %.0f um2" [cell_area]]
close $summary
if {$violations || $opens > $eco_start_wiring_faults || $antennas} {
    fail "$violations router violations, $opens wiring faults, $antennas antenna violations"
}
save_stage 5_2_route
