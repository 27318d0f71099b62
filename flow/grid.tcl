source flow/common.tcl
open_stage 2_4_scan_swap

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails take their supply straight from TopMetal1 through via stacks. Metal5 straps over the rows would run parallel to the rails, reach none of them and block the stacks, and their tracks are wanted by the mirror bus. The ring's north and south sides lie on Metal5 in the margins, so that each net's straps can pass over the other net's side to reach their own.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths [list $bar_width $side_width] -spacings [list $bar_spacing $side_spacing] -core_offsets [list $bar_offset $side_offset]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRIDS
# Metal5 straps cross each macro over its whole height, so that they meet the VDD! band along the pin edge, the VDDARRAY! band beyond it and VSS! everywhere.
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# EDGE BARS
# The chip's taps land on TopMetal1 bars laid over the ring's Metal5 sides. The outer bar is whole. The inner one is cut wherever a strap of the other net passes over it on its way to the outer side. Each bar piece is tied down to its side by copies of the via array that pdngen made where a strap meets the ring.
set core [$block getCoreArea]
set top1 [[ord::get_db_tech] findLayer TopMetal1]
set clearance [dbu $bar_clearance]
set sides {}
set straps {}
set bar_via NULL
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} {
        set box [$via getBBox]
        if {[$box getDY] == [dbu $bar_width]} {
            set bar_via $via
        }
    }
}
set via_width [[$bar_via getBBox] getDX]
set via_step [dbu $bar_via_step]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "Metal5" && ([$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax])} {
                lappend sides [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer eq "TopMetal1" && [$box getDY] > [$box getDX]} {
                lappend straps [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach side $sides {
    lassign $side name x1 y1 x2 y2
    set cuts {}
    set crossings {}
    foreach strap $straps {
        lassign $strap other sx1 sy1 sx2 sy2
        if {$sy1 < $y2 && $sy2 > $y1 && $sx2 > $x1 && $sx1 < $x2} {
            lappend crossings [list [expr {$sx1 - $clearance}] [expr {$sx2 + $clearance}]]
            if {$other ne $name} {
                lappend cuts [lindex $crossings end]
            }
        }
    }
    set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
    set pieces {}
    set from $x1
    foreach cut [lsort -integer -index 0 $cuts] {
        if {[lindex $cut 0] > $from} {
            lappend pieces $from [lindex $cut 0]
        }
        set from [expr {max($from, [lindex $cut 1])}]
    }
    if {$x2 > $from} {
        lappend pieces $from $x2
    }
    foreach {from to} $pieces {
        odb::dbSBox_create $wire $top1 $from $y1 $to $y2 STRIPE
        for {set x [expr {$from + $via_width / 2}]} {$x + $via_width / 2 <= $to} {incr x $via_step} {
            set free 1
            foreach crossing $crossings {
                if {$x + $via_width / 2 > [lindex $crossing 0] && $x - $via_width / 2 < [lindex $crossing 1]} {
                    set free 0
                }
            }
            if {$free} {
                odb::dbSBox_create $wire $bar_via $x [expr {($y1 + $y2) / 2}] STRIPE
            }
        }
    }
}

save_stage 2_5_grid
