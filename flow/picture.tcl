source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fill, the wires below Metal5 and the TopMetal1 straps would hide the floorplan at this size.
set options {}
foreach control {{Instances/Physical/Fill cell} Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/TopMetal1} {
    lappend options -display_option [list $control false]
}
save_image -width 740 {*}$options $::env(PICTURE_PNG)
