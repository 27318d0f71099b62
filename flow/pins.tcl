source flow/common.tcl
open_stage 2_2_macros

proc boxes_of {master axis} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    lsort -real -index $axis $boxes
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set core [[ord::get_db_block] getCoreArea]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]

# NORTH
# Pixel, clock and reset pins enter in the gap between the second and the third band buffer.
set strips [boxes_of $band_buffer 0]
set north_from [expr {[lindex $strips 1 2] + $macro_halo}]
set north_to [expr {[lindex $strips 2 0] - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:$north_from-$north_to

# WEST AND EAST
# The mirror bus crosses through the gap between the two pairs of each bank column.
set banks [boxes_of $template_bank 1]
set gap_from [lindex $banks 3 3]
set gap_to [lindex $banks 4 1]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$gap_from-$gap_to
set_io_pin_constraint -pin_names [port_names {mirror_out*}] -region right:$gap_from-$gap_to

# APB, TAP and scan pins sit below the east column, next to the register file and the TAP.
set other_east [port_names [lsearch -all -inline -not $east_pins mirror_out*]]
set_io_pin_constraint -pin_names $other_east -region right:$core_bottom-[expr {[lindex $banks 0 1] - $macro_halo}]

# SOUTH
# Slope records leave east of the noise state macro, beside the record unit.
set state [lindex [boxes_of $noise_state 0] 0]
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:[expr {[lindex $state 2] + $macro_halo}]-[expr {$core_right - $macro_halo}]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

save_stage 2_3_pins
