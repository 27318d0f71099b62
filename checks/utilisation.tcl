source checks/design.tcl
apply_case

# Each layout's core is sized for its utilisation of standard cells and macros after the tree and repair, which the make file gives. One point either way covers the whole rows and sites that the outline is rounded to.
set target $::env(CHECK_UTILISATION)
set tolerance 1.0

# AREAS
# Cells are also counted by class, for the size figures in the specification. Names decide the class: the tree builder's buffers start with clkbuf or clkload, and the spare cells and the ties of their inputs are counted apart from the function's cells.
set classes {
    flip-flops       {sg13g2_sdfrbp* sg13g2_dfrbp* sg13g2_dfrbpq* sg13g2_sdfrbpq* sg13g2_sdfbbp* sg13g2_dfsbp*}
    latches          {sg13g2_dll* sg13g2_dlh*}
    clock-gates      {sg13g2_slgcp* sg13g2_lgcp*}
    delay-cells      {sg13g2_dlygate*}
    buffers          {sg13g2_buf_* sg13g2_inv_*}
    antenna-diodes   {sg13g2_antenna*}
    ties             {sg13g2_tiehi sg13g2_tielo}
}
set class_names [concat [dict keys $classes] clock-buffers logic spares spare-ties]
foreach class $class_names {
    set class_count($class) 0
    set class_area($class) 0.0
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        set class logic
        dict for {name patterns} $classes {
            foreach pattern $patterns {
                if {[string match $pattern [$master getName]]} { set class $name }
            }
        }
        if {$class eq "buffers" && [regexp {^clk(buf|load)} [$inst getName]]} { set class clock-buffers }
        if {[regexp {^spare_[^_]+_tie_} [$inst getName]]} {
            set class spare-ties
        } elseif {[string match spare_* [$inst getName]]} {
            set class spares
        }
        incr class_count($class)
        set class_area($class) [expr {$class_area($class) + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "utilisation, $source"
puts [format "  standard cells  %10.0f um2" $cell_area]
puts [format "  macros          %10.0f um2" $macro_area]
puts [format "  core            %10.0f um2" $core_area]
puts [format "  utilisation     %10.2f %%  (target %.1f %% within %.0f)" $utilisation $target $tolerance]
set total 0
set function_count 0
set function_area 0.0
foreach class $class_names {
    puts [format "  %-15s %10d cells %10.0f um2" $class $class_count($class) $class_area($class)]
    incr total $class_count($class)
    if {$class ni {spares spare-ties}} {
        incr function_count $class_count($class)
        set function_area [expr {$function_area + $class_area($class)}]
    }
}
puts [format "  %-15s %10d cells %10.0f um2" function $function_count $function_area]
puts [format "  %-15s %10d cells" all $total]
if {abs($utilisation - $target) > $tolerance} {
    puts "utilisation: FAIL"
    exit 1
}
puts "utilisation: PASS"
