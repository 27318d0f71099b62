source checks/design.tcl
apply_case

set limit 8.0

# HOLD CELLS
# Hold repair names its buffers holdN. Delay cells placed anywhere else count too, since they are there for hold as well.
set cell_area 0.0
set hold_area 0.0
set repaired 0
set delays 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr repaired
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
        incr delays
    } else {
        continue
    }
    set hold_area [expr {$hold_area + $area}]
}
set share [expr {100.0 * $hold_area / $cell_area}]

puts "hold buffers, $source"
puts [format "  repair buffers  %6d" $repaired]
puts [format "  other delays    %6d" $delays]
puts [format "  hold area       %10.0f um2" $hold_area]
puts [format "  cell area       %10.0f um2" $cell_area]
puts [format "  share           %10.2f %%  (limit %.0f %%)" $share $limit]
if {$share >= $limit} {
    puts "hold buffers: FAIL"
    exit 1
}
puts "hold buffers: PASS"
