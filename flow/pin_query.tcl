source flow/common.tcl
open_stage 2_2_macros

# Pin places of a new outline, found by query from its core and macro places. Each pin keeps release 4.0's edge, layer, shape and order along the edge. Along its edge a pin keeps its distance from the start of its region where the region is long enough, and the group is scaled into the region where it is not. The result is written as a record that the pin stage sources, so that later releases keep this abstract.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]

proc boxes_of {master axis} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    lsort -real -index $axis $boxes
}

# RELEASE 4.0'S PLACES
# Release 4.0's regions follow from its outline (2,557.0 x 1,704.8 um) and macro places in the same way as those below.
set reference {}
set file [open flow/pin_places.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} $line -> name layer x y width height]} {
        dict set reference $name [list $layer $x $y $width $height]
    }
}
close $file
set reference_regions {
    north {1272.160 1921.120}
    mirror {792.360 914.760}
    east {56.700 286.180}
    south {1690.560 2517.760}
}

# REGIONS
# Pixel, clock and reset pins enter between the second and the third band buffer, the mirror bus crosses in the gap between the pairs of each column, APB, TAP and scan pins sit below the east column, and slope records leave east of the noise state macro.
set strips [boxes_of $band_buffer 0]
set banks [boxes_of $template_bank 1]
set state [lindex [boxes_of $noise_state 0] 0]
set regions [dict create \
    north [list [expr {[lindex $strips 1 2] + $macro_halo}] [expr {[lindex $strips 2 0] - $macro_halo}]] \
    mirror [list [lindex $banks 3 3] [lindex $banks 4 1]] \
    east [list $core_bottom [expr {[lindex $banks 0 1] - $macro_halo}]] \
    south [list [expr {[lindex $state 2] + $macro_halo}] [expr {$core_right - $macro_halo}]]]

# GROUPS
# A group is one region on one edge. The position along the edge is y on the west and east edges and x on the others.
proc group_of {x y} {
    if {$x < 1.0} { return {west mirror} }
    if {$y < 1.0} { return {south south} }
    if {$y > 1700.0} { return {north north} }
    return [list east [expr {$y > 700.0 ? "mirror" : "east"}]]
}

set members {}
dict for {name place} $reference {
    lassign $place layer x y
    lassign [group_of $x $y] edge region
    set along [expr {$edge in {west east} ? $y : $x}]
    dict lappend members "$edge $region" [list $name $layer $along]
}

# Pins on one layer of one edge stand at least a track apart, in release 4.0's order.
set lines {}
dict for {group pins} $members {
    lassign $group edge region
    lassign [dict get $reference_regions $region] old_start old_end
    lassign [dict get $regions $region] new_start new_end
    set last [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 2 }]]
    set extent [expr {$last - $old_start + 1.0}]
    set scale [expr {min(1.0, ($new_end - $new_start) / $extent)}]
    set pitch [expr {$edge in {west east} ? 0.42 : 0.48}]
    set taken {}
    foreach pin [lsort -real -index 2 $pins] {
        lassign $pin name layer along
        set want [expr {$new_start + ($along - $old_start) * $scale}]
        set track [expr {int(round($want / $pitch))}]
        if {[dict exists $taken $layer] && $track <= [dict get $taken $layer]} {
            set track [expr {[dict get $taken $layer] + 1}]
        }
        dict set taken $layer $track
        set position [expr {$track * $pitch}]
        if {$position < $new_start - 0.01 || $position > $new_end + 0.01} {
            error [format "pin query: %s at %.3f um, outside its region %.3f to %.3f um" $name $position $new_start $new_end]
        }
        lassign [dict get $reference $name] layer x y width height
        switch $edge {
            west { set location [format "%.3f %.3f" $x $position] }
            east { set location [format "%.3f %.3f" [expr {$die_width - $width / 2.0}] $position] }
            south { set location [format "%.3f %.3f" $position $y] }
            north { set location [format "%.3f %.3f" $position [expr {$die_height - $height / 2.0}]] }
        }
        lappend lines [list $name [format "place_pin -pin_name {%s} -layer %s -location {%s} -pin_size {%s %s}" $name $layer $location $width $height]]
    }
    puts [format "pin query: %-6s %-6s %3d pins, region %.2f to %.2f um, scale %.3f" $edge $region [llength $pins] $new_start $new_end $scale]
}

set record [open $::env(PIN_RECORD) w]
puts $record "# Generated by flow/pin_query.tcl from the compact outline and macro places (make pin-record LAYOUT=compact); do not edit."
foreach line [lsort -index 0 $lines] {
    puts $record [lindex $line 1]
}
close $record
puts "pin query: [llength $lines] pins written to $::env(PIN_RECORD)"
