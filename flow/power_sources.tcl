source flow/common.tcl
read_db [file join $build final.odb]

# The chip's taps sit at a sixth, a half and five sixths of the die's width on the north edge, and at a quarter and three quarters on the south edge. Each lands on the nearest piece of its own net's TopMetal1 bar.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die dx]]
set middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set taps {north {0.1667 0.5 0.8333} south {0.25 0.75}}

foreach name {VDD VSS} {
    set bars {north {} south {}}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDX] <= [$box getDY]} continue
            lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x1 y1 x2 y2
            dict lappend bars [expr {$y1 > $middle ? "north" : "south"}] [list $x1 $x2 [expr {($y1 + $y2) / 2}]]
        }
    }
    set points {}
    dict for {edge shares} $taps {
        foreach share $shares {
            set want [expr {$share * $width}]
            set best ""
            set best_distance 1e9
            foreach bar [dict get $bars $edge] {
                lassign $bar x1 x2 y
                set x [expr {min(max($want, $x1 + 5.0), $x2 - 5.0)}]
                if {abs($x - $want) < $best_distance} {
                    set best_distance [expr {abs($x - $want)}]
                    set best [format {["TopMetal1", %.1f, %.2f]} $x $y]
                }
            }
            lappend points $best
        }
    }
    puts "sources.$name = \[[join $points {, }]\]"
}
