# The group whose loss leaves some register farthest from the nearest of the others is removed, whole, with its ties. Each group is placed by its first NAND gate.
set places {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_nand2_1$} [$inst getName] -> group]} {
        set box [$inst getBBox]
        lappend places $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

set loss {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![is_flop $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set first inf
    set second inf
    foreach {group gx gy} $places {
        set d [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$d < $first} {
            set second $first
            set first $d
            set nearest $group
        } elseif {$d < $second} {
            set second $d
        }
    }
    if {![dict exists $loss $nearest] || [dict get $loss $nearest] < $second} {
        dict set loss $nearest $second
    }
}
lassign [lsort -stride 2 -index 1 -real -decreasing $loss] victim distance

set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_${victim}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts [format "spare case: group %s removed, %d cells, a register now %.1f um from the nearest other group" $victim $removed [microns $distance]]
