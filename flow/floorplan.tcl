source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog [file join $synth_dir $top.v]
link_design $top
read_sdc $func_sdc
source $rc_values

# AREA
set macro_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The outline is release 2.1's, which every later grade keeps so that it takes the same place on the chip: the die is the 3:2 outline of the core rows and sites that the settings give, with the margins around them. The utilisation that the synthesized cells give it, once grown by the allowance for scan, the tree and repair, is printed for the floorplan check.
set row_height 3.78
set site_width 0.48
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set planned [expr {($macro_area + $layout_growth * $cell_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, planned utilisation %.3f" $cell_area $macro_area $core_width $core_height $die_width $die_height $planned]

# The macro columns, the band buffers and the noise state macro must fit with their halos and a band of rows on each side.
set bank_height [microns [[[ord::get_db] findMaster $template_bank] getHeight]]
set bank_width [microns [[[ord::get_db] findMaster $template_bank] getWidth]]
set strip_height [microns [[[ord::get_db] findMaster $band_buffer] getHeight]]
set column_height [expr {4 * $bank_height + 2 * $bank_channel + $mirror_gap}]
set least_height [expr {$column_height + 2 * $strip_height + 4 * $macro_halo + 2 * $logic_band}]
if {$core_height < $least_height} {
    error "floorplan: core height $core_height um is below the $least_height um that the macros need"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 take the cell grid (0.48 um across, 0.42 um along the rows) so that every pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $site_width -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $min_route_layer-$max_route_layer

save_stage 2_1_floorplan
