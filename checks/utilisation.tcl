source checks/design.tcl
apply_case

# The core is sized for 52% of standard cells and macros after the tree and repair. One point either way covers the whole rows and sites that the outline is rounded to.
set target 52.0
set tolerance 1.0

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "utilisation, $source"
puts [format "  standard cells  %10.0f um2" $cell_area]
puts [format "  macros          %10.0f um2" $macro_area]
puts [format "  core            %10.0f um2" $core_area]
puts [format "  utilisation     %10.2f %%  (target %.0f %% within %.0f)" $utilisation $target $tolerance]
if {abs($utilisation - $target) > $tolerance} {
    puts "utilisation: FAIL"
    exit 1
}
puts "utilisation: PASS"
