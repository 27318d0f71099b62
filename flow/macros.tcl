source flow/common.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    list [microns [$cell getWidth]] [microns [$cell getHeight]]
}

# Macros stand on the site and row grid, so that rows cut cleanly around each of them.
proc row_above {y} {
    expr {$::core_bottom + ceil(($y - $::core_bottom) / 3.78 - 1e-6) * 3.78}
}

proc row_below {y} {
    expr {$::core_bottom + floor(($y - $::core_bottom) / 3.78 + 1e-6) * 3.78}
}

proc place {inst x y orient} {
    set x [expr {$::core_left + floor(($x - $::core_left) / 0.48 + 1e-6) * 0.48}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# BAND BUFFERS
# Three strips along the north edge, pins facing south toward ingest and the band port. The gap between the second and the third takes the pixel pins.
lassign [size_of $band_buffer] strip_width strip_height
set buffers [instances_of $band_buffer]
set strip_y [row_below [expr {$core_top - $strip_height}]]
place [lindex $buffers 0] $core_left $strip_y R0
place [lindex $buffers 1] [expr {$core_left + $strip_width + $band_channel}] $strip_y R0
place [lindex $buffers 2] [expr {$core_right - $strip_width}] $strip_y R0

# TEMPLATE BANKS
# Two columns of two facing pairs, west and east. In a pair the upper bank (R0) has its pins down and the lower one (MX) up, across the bank channel. The mirror bus passes through the gap between the pairs at mid-height.
lassign [size_of $template_bank] bank_width bank_height
set banks [instances_of $template_bank]

# The upper pair is rounded up and the lower pair down, so that neither the gap nor the channels shrink on the grid.
set middle [expr {($core_bottom + $core_top) / 2.0}]
set lower_pair_top [expr {$middle - $mirror_gap / 2.0}]
set upper_pair_bottom [row_above [expr {$middle + $mirror_gap / 2.0}]]
set lower_pair_upper [row_below [expr {$lower_pair_top - $bank_height}]]
set rows_y [list \
    [row_above [expr {$upper_pair_bottom + $bank_height + $bank_channel}]] \
    $upper_pair_bottom \
    $lower_pair_upper \
    [row_below [expr {$lower_pair_upper - $bank_height - $bank_channel}]]]
set orients {R0 MX R0 MX}
foreach column [list $core_left [expr {$core_right - $bank_width}]] first {0 4} {
    for {set k 0} {$k < 4} {incr k} {
        place [lindex $banks [expr {$first + $k}]] $column [lindex $rows_y $k] [lindex $orients $k]
    }
}

# NOISE STATE
# On the south edge under the record unit, pins up.
lassign [size_of $noise_state] state_width state_height
place [lindex [instances_of $noise_state] 0] [expr {($core_left + $core_right - $state_width) / 2.0}] $core_bottom MX

# HALOS
# Rows are cut around every macro, and a hard blockage over the same halo keeps the global placer out of it as well.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - [dbu $macro_halo])}] [expr {max([$core yMin], [$box yMin] - [dbu $macro_halo])}] \
        [expr {min([$core xMax], [$box xMax] + [dbu $macro_halo])}] [expr {min([$core yMax], [$box yMax] + [dbu $macro_halo])}]
}

# CHANNEL MOUTHS
# A soft blockage just outside the open end of each bank channel keeps general logic from filling the entrance that the channel's wires leave by. Cells that the channel itself needs can still sit inside it.
set channels [list \
    [list [expr {[lindex $rows_y 1] + $bank_height}] [lindex $rows_y 0]] \
    [list [expr {[lindex $rows_y 3] + $bank_height}] [lindex $rows_y 2]]]
foreach span $channels {
    lassign $span low high
    set west [expr {$core_left + $bank_width + $macro_halo}]
    set east [expr {$core_right - $bank_width - $macro_halo}]
    foreach {x1 x2} [list $west [expr {$west + $mouth_depth}] [expr {$east - $mouth_depth}] $east] {
        set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $low] [dbu $x2] [dbu $high]]
        $blockage setSoft
    }
}

save_stage 2_2_macros
