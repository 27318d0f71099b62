source flow/common.tcl

set handoff $::env(HANDOFF_DIR)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Area of the union of boxes {x1 y1 x2 y2}, slab by slab along x.
proc union_area {boxes} {
    set edges [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set area 0.0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans [lsort -real -index 0 [lmap box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 > $left || $x2 < $right} continue
            list $y1 $y2
        }]]
        set covered 0.0
        set top -1e30
        foreach span $spans {
            lassign $span bottom upper
            if {$upper <= $top} continue
            set covered [expr {$covered + $upper - max($bottom, $top)}]
            set top $upper
        }
        set area [expr {$area + ($right - $left) * $covered}]
    }
    return $area
}

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog [file join $handoff $top.v]
link_design $top
set block [ord::get_db_block]

# ABSTRACT
# A test case from tests/cases may put a damaged copy in the abstract's place.
set abstract_lef [file join $handoff $top.lef]
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
read_lef $abstract_lef
set abstract ""
foreach library [[ord::get_db] getLibs] {
    set master [$library findMaster $top]
    if {$master ne "NULL"} {
        set abstract $master
    }
}
if {$abstract eq ""} {
    puts "FAIL the abstract has no macro $top"
    exit 1
}
set width [microns [$abstract getWidth]]
set height [microns [$abstract getHeight]]
puts [format "abstract %s, %.3f x %.3f um" [[$abstract getLib] getName] $width $height]

# OUTLINE
# The DEF's die area and the GDS's top cell must have exactly the abstract's size, and the GDS must sit on the DEF's origin.
set def_text [read_text $::env(CHECK_DEF)]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units] ||
    ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def_text -> die_x1 die_y1 die_x2 die_y2]} {
    fail "no die area in $::env(CHECK_DEF)"
    set die {0 0 0 0}
} else {
    set die [lmap value [list $die_x1 $die_y1 $die_x2 $die_y2] { expr {double($value) / $def_units} }]
}
unset def_text

set gds_facts [read_text $::env(CHECK_GDS_FACTS)]
regexp {top (\S+)} $gds_facts -> gds_top
regexp {tops (\d+)} $gds_facts -> gds_tops
regexp {outline (\S+) (\S+) (\S+) (\S+)} $gds_facts -> gds_x1 gds_y1 gds_x2 gds_y2
set gds_outline [list $gds_x1 $gds_y1 $gds_x2 $gds_y2]

set lef_outline [list 0.0 0.0 $width $height]
foreach {name outline} [list DEF $die GDS $gds_outline] {
    lassign $outline x1 y1 x2 y2
    puts [format "  %-4s outline %.3f %.3f %.3f %.3f" $name $x1 $y1 $x2 $y2]
    if {abs(($x2 - $x1) - $width) > 0.001 || abs(($y2 - $y1) - $height) > 0.001} {
        fail [format "%s outline is %.3f x %.3f um, the abstract's %.3f x %.3f um" $name [expr {$x2 - $x1}] [expr {$y2 - $y1}] $width $height]
    }
}
if {[lmap value $gds_outline { format %.3f $value }] ne [lmap value $die { format %.3f $value }]} {
    fail "GDS outline $gds_outline is not the DEF die $die"
}

# PIN EDGES
# Every signal pin touches exactly the edge that the floorplan's settings give its name, and no other.
set edge_lists [dict create north $north_pins south $south_pins west $west_pins east $east_pins]
set signal_pins 0
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$mterm getName]
    set wanted [lmap {edge patterns} $edge_lists {
        if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        set edge
    }]
    set touched {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x1 y1 x2 y2
            if {$x1 <= 0.0} { lappend touched west }
            if {$x2 >= $width} { lappend touched east }
            if {$y1 <= 0.0} { lappend touched south }
            if {$y2 >= $height} { lappend touched north }
        }
    }
    set touched [lsort -unique $touched]
    if {[llength $wanted] != 1} {
        fail "pin $name is named in the settings of [llength $wanted] edges ($wanted)"
    } elseif {$touched ne $wanted} {
        fail "pin $name touches the edges {$touched}, the floorplan gives it $wanted"
    }
}
puts "  $signal_pins signal pins checked against the edge lists"

# OBSTRUCTIONS
set outline_area [expr {$width * $height}]
set blocked [dict create]
foreach box [$abstract getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend blocked [$layer getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set share [expr {[dict exists $blocked $layer] ? [union_area [dict get $blocked $layer]] / $outline_area : 0.0}]
    puts [format "  %-9s obstruction covers %.2f %% of the outline" $layer [expr {100.0 * $share}]]
    if {$share < 0.9999} {
        fail "$layer is blocked over [format %.2f [expr {100.0 * $share}]] % of the outline only"
    }
}

# SUPPLY PINS
foreach type {POWER GROUND} {
    set found 0
    foreach mterm [$abstract getMTerms] {
        if {[$mterm getSigType] ne $type} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr found
                set layer [$box getTechLayer]
                set layer_name [expr {$layer eq "NULL" ? "a via" : [$layer getName]}]
                if {$layer_name ne "TopMetal1"} {
                    fail "supply pin [$mterm getName] has a shape on $layer_name"
                }
            }
        }
    }
    puts "  [string tolower $type] pin shapes: $found"
    if {!$found} {
        fail "the abstract has no [string tolower $type] pin"
    }
}

# TOP CELL AND MACROS
# The netlist's top must be the abstract's and the GDS's top cell, with the same number of each macro.
if {[$block getName] ne $top || $gds_top ne $top || $gds_tops != 1} {
    fail "top cells differ: netlist [$block getName], GDS $gds_top ($gds_tops top cells), abstract $top"
}
set netlist_macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr netlist_macros [[$inst getMaster] getName]
    }
}
set gds_macros [dict create]
foreach {- name count} [regexp -all -inline -line {^cell (\S+) (\d+)$} $gds_facts] {
    if {[dict exists $netlist_macros $name] || $name in $macro_masters} {
        dict set gds_macros $name $count
    }
}
foreach name [lsort -unique [concat [dict keys $netlist_macros] [dict keys $gds_macros]]] {
    set in_netlist [expr {[dict exists $netlist_macros $name] ? [dict get $netlist_macros $name] : 0}]
    set in_gds [expr {[dict exists $gds_macros $name] ? [dict get $gds_macros $name] : 0}]
    puts [format "  %-34s netlist %2d  GDS %2d" $name $in_netlist $in_gds]
    if {$in_netlist != $in_gds} {
        fail "$name: $in_netlist in the netlist, $in_gds in the GDS"
    }
}
if {![dict size $netlist_macros]} {
    fail "the netlist has no macro"
}

# CONSTRAINTS
# Each mode's file must read on the final netlist alone, naming nothing that is missing and sourcing no other file.
set_mode [lindex $handoff_modes 0]
foreach mode $handoff_modes {
    set sdc [file join $handoff ${top}_$mode.sdc]
    if {![file exists $sdc]} {
        fail "no constraints for $mode"
        continue
    }
    set outside 0
    foreach line [split [read_text $sdc] \n] {
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {^\s*(source|read_sdc|read_liberty|include|package)\M} $line] || [regexp {\[\s*(file|open|glob|exec)\M} $line] || [regexp {(^|[\s\{"])/[A-Za-z]} $line]} {
            fail "$mode constraints reach outside the hand-off folder: [string range [string trim $line] 0 100]"
            incr outside
        }
    }
    set messages ""
    set status [catch { with_output_to_variable messages { read_sdc -mode $mode $sdc } } error]
    if {$status} {
        fail "$mode constraints stop: $error"
    }
    set unmatched 0
    foreach line [split $messages \n] {
        if {[regexp {not found|does nothing|matches nothing} $line]} {
            fail "$mode: $line"
            incr unmatched
        }
    }
    puts "  $mode constraints: $unmatched unmatched names, $outside outside references"
}

# PARASITICS
# Every signal net of the netlist needs a D_NET section in each corner's SPEF.
set nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [string map {\\ {}} [$net getName]] 1
}
foreach spef [lsort [glob -nocomplain [file join $handoff ${top}_*.spef]]] {
    set text [read_text $spef]
    set names [dict create]
    set start [string first "*NAME_MAP" $text]
    set end [string first "\n*PORTS" $text]
    if {$start >= 0} {
        foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text $start $end]] {
            dict set names $index $name
        }
    }
    set annotated [dict create]
    foreach {- name} [regexp -all -inline -line {^\*D_NET (\S+)} $text] {
        if {[regexp {^\*(\d+)$} $name -> index] && [dict exists $names $index]} {
            set name [dict get $names $index]
        }
        dict set annotated [string map {\\ {}} $name] 1
    }
    unset text
    set missing [lmap name [dict keys $nets] { if {[dict exists $annotated $name]} continue; set name }]
    puts "  [file tail $spef]: [dict size $annotated] nets, [llength $missing] of [dict size $nets] netlist nets missing"
    if {[llength $missing]} {
        fail "[file tail $spef] misses [llength $missing] nets, first [lrange [lsort $missing] 0 4]"
    }
}
if {![llength [glob -nocomplain [file join $handoff ${top}_*.spef]]]} {
    fail "no SPEF in $handoff"
}

# TIMING VIEWS
# Every corner that has parasitics needs a view for func, which serves mbist too, and one for each test mode. A view must read, hold the block as one cell with the abstract's signal pins in the same directions and the clock ports as clock pins, and state its own corner's conditions.
set view_modes {func shift capture}
set clock_ports {clk_core pclk tck}
set abstract_pins [dict create]
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set abstract_pins [$mterm getName] [string tolower [$mterm getIoType]]
}

proc nominal {path} {
    set file [open $path]
    set head [read $file 20000]
    close $file
    set voltage 0.0
    set temperature 0.0
    regexp {nom_voltage\s*:\s*([0-9.+-]+)} $head -> voltage
    regexp {nom_temperature\s*:\s*([0-9.+-]+)} $head -> temperature
    format "%.2f V %.1f C" $voltage $temperature
}

# Largest delay in the clock to output tables, rising and falling edge arcs alike
proc largest_clock_to_output {text} {
    set largest 0.0
    foreach group [lrange [split [string map {"timing() \{" \x01} $text] \x01] 1 end] {
        if {![regexp {timing_type : (rising|falling)_edge;} $group]} continue
        foreach {- values} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\) \{\s*values\(([^;]*)\);} $group] {
            foreach value [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?} $values] {
                set largest [expr {max($largest, $value)}]
            }
        }
    }
    return $largest
}

set view_corners [lmap spef [lsort [glob -nocomplain [file join $handoff ${top}_*.spef]]] {
    regsub "^${top}_(.*)\\.spef\$" [file tail $spef] {\1}
}]
foreach mode $view_modes {
    set delays {}
    foreach corner $view_corners {
        set view [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
        set path [file join $handoff $view.lib]
        if {![file exists $path]} {
            fail "no $mode view at the $corner corner"
            continue
        }
        if {[catch { read_liberty $path } error]} {
            fail "$view.lib stops: $error"
            continue
        }
        set cell [get_lib_cells -quiet $view/$top]
        if {![llength $cell]} {
            fail "$view.lib has no library $view with a cell $top"
            continue
        }
        set view_pins [dict create]
        foreach pin [get_lib_pins -of_objects $cell] {
            dict set view_pins [get_full_name $pin] [get_property $pin direction]
            if {[get_full_name $pin] in $clock_ports && ![get_property $pin is_clock]} {
                fail "$view.lib: [get_full_name $pin] is not a clock pin"
            }
        }
        set differing [lmap name [lsort -unique [concat [dict keys $abstract_pins] [dict keys $view_pins]]] {
            if {[dict exists $abstract_pins $name] && [dict exists $view_pins $name] &&
                [dict get $abstract_pins $name] eq [dict get $view_pins $name]} continue
            set name
        }]
        if {[llength $differing]} {
            fail "$view.lib and the abstract differ on [llength $differing] pins, first [lrange $differing 0 4]"
        }
        set conditions [nominal $path]
        set expected [nominal [lindex $corner_libs($corner) 0]]
        if {$conditions ne $expected} {
            fail "$view.lib states $conditions, its corner's cells $expected"
        }
        set delay [largest_clock_to_output [read_text $path]]
        lappend delays $corner $delay
        puts [format "  %-30s %3d pins, %s, clock to output up to %.3f ns" $view.lib [dict size $view_pins] $conditions $delay]
    }

    # A view written with several corners loaded takes the slow corner's clock to output, so each mode's views must grow strictly from the fast to the slow corner.
    set previous ""
    foreach corner {fast typ slow} {
        if {![dict exists $delays $corner]} continue
        set delay [dict get $delays $corner]
        if {$previous ne "" && $delay <= [lindex $previous 1]} {
            fail "$mode view at $corner has a clock to output of $delay ns, no more than [lindex $previous 1] ns at [lindex $previous 0]"
        }
        set previous [list $corner $delay]
    }
}

if {$failures} {
    puts "views: FAIL, $failures faults"
    exit 1
}
puts "views: PASS"
