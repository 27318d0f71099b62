source flow/common.tcl
open_stage $::env(CHECK_STAGE)

# A bad case from tests/cases may change settings or the loaded database before the checks read them.
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# SETTINGS
# Each layout is held to its own targets. Release 4.0's are the specification's 52% and its first floorplan's channel and gap widths; the compact layout's utilisation, channels and gap are derived in the floorplan note.
set targets [dict get {
    {}      {utilisation 0.52 channel {80 120} gap 120}
    compact {utilisation 0.658 channel {80 120} gap 56}
} $layout]
set target_utilisation [dict get $targets utilisation]
lassign [dict get $targets channel] least_channel most_channel
set least_gap [dict get $targets gap]
if {$core_utilisation != $target_utilisation} { fail "settings: utilisation $core_utilisation, not $target_utilisation" }
if {$layout_growth < 1.35 || $layout_growth > 1.40} { fail "settings: growth $layout_growth outside 1.35 to 1.40" }
if {$die_aspect != 1.5} { fail "settings: die aspect $die_aspect, not 3:2" }
if {$macro_halo < 20} { fail "settings: macro halo $macro_halo um under 20" }
if {$bank_channel < $least_channel || $bank_channel > $most_channel} { fail "settings: bank channel $bank_channel um outside $least_channel to $most_channel" }
if {$mirror_gap < $least_gap} { fail "settings: mirror gap $mirror_gap um under $least_gap" }
if {$min_route_layer ne "Metal1" || $max_route_layer ne "Metal5"} { fail "settings: routing layers $min_route_layer to $max_route_layer, not Metal1 to Metal5" }
if {$scan_chains != 8} { fail "settings: $scan_chains chains, not 8" }
if {$chain_spread > 8} { fail "settings: chain spread $chain_spread over 8" }
if {$lockup_cell ne "sg13g2_dllrq_1"} { fail "settings: lockup cell $lockup_cell" }

# OUTLINE AND UTILISATION
# The die is held to 3:2 with the long side east-west, to within one site on its width, since its sides lie on the site and row grid. The core is held to the layout's utilisation within one point once the synthesized cells have grown by the allowance for scan, tree and repair, and cells placed so far must not exceed it by more.
lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
if {abs($die_width - 1.5 * $die_height) > $site_width} {
    fail [format "outline: die %.2f x %.2f um, aspect %.4f, not 3:2 with the long side east-west" $die_width $die_height [expr {$die_width / $die_height}]]
}

lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set summary [open [file join $synth_dir synth_summary.txt]]
set synth_area [dict get [read $summary] cell_area_um2]
close $summary
set planned [expr {($macro_area + $layout_growth * $synth_area) / $core_area}]
set placed [expr {($macro_area + $cell_area) / $core_area}]
if {abs($planned - $target_utilisation) > 0.01} { fail [format "utilisation: planned %.3f, not %.3f" $planned $target_utilisation] }
if {$placed > $target_utilisation + 0.01} { fail [format "utilisation: %.3f placed, over %.3f" $placed $target_utilisation] }
puts [format "check floorplan: die %.1f x %.1f um (%.4f), core %.1f x %.1f um, utilisation planned %.3f, placed %.3f" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $planned $placed]

# MACROS
# Each macro is fixed inside the core on the manufacturing grid, overlaps no other, and has its pin edge toward the core. A template bank faces its partner across a channel of the layout's width.
set counts [dict create $band_buffer 0 $template_bank 0 $noise_state 0]
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict incr counts $master
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name: not fixed" }
    if {$x1 < $core_left || $y1 < $core_bottom || $x2 > $core_right || $y2 > $core_top} { fail "macro $name: outside the core" }
    if {[$inst getLocation] ne [lmap value [$inst getLocation] { expr {$value / 5 * 5} }]} { fail "macro $name: off the 5 nm grid" }
    foreach other $boxes {
        lassign $other other_name ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { fail "macro $name: overlaps $other_name" }
    }
    set orient [$inst getOrient]
    set facing [dict get {R0 south MY south MX north R180 north} $orient]
    lappend boxes [list $name $x1 $y1 $x2 $y2 $master $facing]
}
dict for {master count} $counts {
    set expected [dict get [list $band_buffer 3 $template_bank 8 $noise_state 1] $master]
    if {$count != $expected} { fail "macros: $count of $master, not $expected" }
}
foreach macro $boxes {
    lassign $macro name x1 y1 x2 y2 master facing
    set edge [expr {$facing eq "south" ? $y1 : $y2}]
    set room [expr {$facing eq "south" ? $y1 - $core_bottom : $core_top - $y2}]
    set partner ""
    foreach other $boxes {
        lassign $other other_name ox1 oy1 ox2 oy2 other_master other_facing
        if {$other_name eq $name || $ox1 >= $x2 || $ox2 <= $x1} continue
        if {$facing eq "south" && $oy2 <= $y1 && $y1 - $oy2 < $room} {
            set room [expr {$y1 - $oy2}]
            set partner $other
        } elseif {$facing eq "north" && $oy1 >= $y2 && $oy1 - $y2 < $room} {
            set room [expr {$oy1 - $y2}]
            set partner $other
        }
    }
    if {$room < 80} { fail [format "macro %s: pins face %s with %.1f um before the core edge or a macro" $name $facing $room] }
    if {$master eq $template_bank} {
        if {$partner eq "" || [lindex $partner 5] ne $template_bank || [lindex $partner 6] eq $facing || $room < $least_channel || $room > $most_channel} {
            fail "macro $name: no facing template bank across a $least_channel to $most_channel um channel"
        }
    }
    if {$master eq $band_buffer && ($facing ne "south" || abs($y2 - $core_top) > 4)} { fail "macro $name: band buffer not on the north edge with pins south" }
    if {$master eq $noise_state && ($facing ne "north" || abs($y1 - $core_bottom) > 4)} { fail "macro $name: noise state not on the south edge with pins up" }
}

# Each column of banks leaves the mirror gap open between its two pairs.
set columns {}
foreach macro $boxes {
    if {[lindex $macro 5] eq $template_bank} { dict lappend columns [lindex $macro 1] $macro }
}
dict for {column banks} $columns {
    set banks [lsort -real -index 2 $banks]
    if {[llength $banks] != 4} {
        fail "macros: [llength $banks] template banks in the column at $column um, not 4"
    } elseif {[lindex $banks 2 2] - [lindex $banks 1 4] < $least_gap - 0.01} {
        fail [format "macros: mirror gap of %.2f um in the column at %.1f um" [expr {[lindex $banks 2 2] - [lindex $banks 1 4]}] $column]
    }
}

# KEEP-OUTS
# No cell may stand within the halo of a macro.
set halos [lmap macro $boxes {
    lassign $macro name x1 y1 x2 y2
    list $name [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]
}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    foreach halo $halos {
        lassign $halo name hx1 hy1 hx2 hy2
        if {$x1 < $hx2 - 0.01 && $hx1 + 0.01 < $x2 && $y1 < $hy2 - 0.01 && $hy1 + 0.01 < $y2} {
            if {[incr intruders] <= 5} { fail "keep-out: [$inst getName] inside the halo of $name" }
        }
    }
}
if {$intruders > 5} { fail "keep-out: [expr {$intruders - 5}] more cells inside halos" }

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft < 4} { fail "keep-out: $soft soft blockages, not one at each of the four channel mouths" }

# PINS
# Every port has a pin on its own edge, on a layer no higher than Metal5.
set sides {
    north {pix_* clk_core rst_core_n}
    south {slope_*}
    west  {mirror_in*}
    east  {mirror_out* pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr tck trst_n tms tdi tdo tdo_en scan_*}
}
set top_level [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "pin $name: not placed"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        lassign [box_microns $box] x1 y1 x2 y2
        set side [expr {$y2 >= $die_top - 0.01 ? "north" : $y1 <= $die_bottom + 0.01 ? "south" : $x1 <= $die_left + 0.01 ? "west" : $x2 >= $die_right - 0.01 ? "east" : "inside"}]
        if {$side ne $expected} { fail "pin $name: on the $side edge, not $expected" }
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "pin $name: above $max_route_layer" }
    }
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
if {[$block getMinRoutingLayer] != [[$tech findLayer Metal1] getRoutingLevel] || [$block getMaxRoutingLayer] != [[$tech findLayer Metal5] getRoutingLevel]} {
    fail "routing: signal layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not Metal1 to Metal5"
}

# SUPPLIES
# Every supply pin is on its net, each net is in one piece, and every macro supply pin is reached by a via from the Metal5 straps.
# Before legalisation the cells sit off their rows, so only the grid itself is checked then.
set grid_only [expr {![string match *placed $::env(CHECK_STAGE)]}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}[expr {$grid_only ? "-floorplanning" : ""}]} message]} { fail "supply $net: $message" }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            fail "supply: [$inst getName]/[[$iterm getMTerm] getName] not on its supply net"
        }
    }
}
set landings {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal4"} {
                lappend landings [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach inst $macros {
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        set reached 0
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [$shape getBox]
                $transform apply $rect
                foreach landing $landings {
                    lassign $landing via_net vx1 vy1 vx2 vy2
                    if {$via_net eq $net && $vx1 < [$rect xMax] && [$rect xMin] < $vx2 && $vy1 < [$rect yMax] && [$rect yMin] < $vy2} {
                        set reached 1
                        break
                    }
                }
                if {$reached} break
            }
            if {$reached} break
        }
        if {!$reached} { fail "supply: [$inst getName]/[$mterm getName] reached by no via" }
    }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port to its scan_out port through buffers. Chains hold every scan flip-flop once and no TAP flip-flop, differ in length by at most the spread, have a lockup latch at every change of clock tree, change tree at most once, and do not end on a first synchroniser stage.
proc next_on_chain {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([[$inst getMaster] getName] eq $::lockup_cell && $pin eq "D")} {
            return [list cell $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isSequential] && [llength [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]] == 1} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [next_on_chain [$out getNet]]
                    if {[lindex $found 0] ne "none"} { return $found }
                }
            }
        }
    }
    return {none}
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain: no scan_in port"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set changes 0
    set tree ""
    set last ""
    set after_latch 0
    for {set step 0} {$step < 100000} {incr step} {
        lassign [next_on_chain $net] kind item
        if {$kind eq "none"} {
            fail "chain $chain: broken after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { fail "chain $chain: ends at $item" }
            break
        }
        if {[[$item getMaster] getName] eq $lockup_cell} {
            set after_latch 1
            set net [[$item findITerm Q] getNet]
            continue
        }
        set name [$item getName]
        set item_tree [clock_root [$item findITerm CLK]]
        if {[lindex $item_tree 0] eq "tck"} { fail "chain $chain: holds TAP flip-flop $name" }
        if {![dict exists $scan_flops $name]} {
            fail "chain $chain: $name is no scan flip-flop"
        } elseif {[dict get $scan_flops $name]} {
            fail "chain $chain: $name is stitched twice"
            break
        }
        dict set scan_flops $name 1
        if {$tree ne "" && $item_tree ne $tree} {
            incr changes
            if {!$after_latch} { fail "chain $chain: changes tree at $name without a lockup latch" }
        } elseif {$after_latch} {
            fail "chain $chain: lockup latch before $name within one tree"
        }
        set tree $item_tree
        set after_latch 0
        set last $item
        incr length
        set net [[$item findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain: $name drives nothing"
            break
        }
    }
    if {$changes > 1} { fail "chain $chain: changes tree $changes times" }
    if {$last ne "" && [is_first_stage $last]} { fail "chain $chain: ends on the first synchroniser stage [$last getName]" }
    lappend lengths $length
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing} { fail "chains: $missing scan flip-flops on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $chain_spread} {
    fail "chains: lengths [join $lengths {, }] differ by more than $chain_spread"
}
puts "check floorplan: chains of [join $lengths {, }] flip-flops"

puts "check floorplan: failures $failures"
exit [expr {$failures > 0}]
