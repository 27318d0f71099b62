source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fill, signal wires, Metal1 rails and the TopMetal1 straps are hidden, so that macros, cells, the Metal5 grid and the clock trees show.
set options {}
foreach control {{Instances/Physical/Fill cell} Nets/Signal Layers/Metal1 Layers/TopMetal1} {
    lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options $::env(PICTURE_PNG)
