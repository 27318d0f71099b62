source flow/common.tcl
set ::clock_tree_built 1
open_scenes eco_start

set block [ord::get_db_block]
set db [ord::get_db]
set reports [file join $build reports]
file mkdir $reports
set log [open [file join $reports eco_edits.txt] w]

# EDIT LIST
# Written from the two synthesised netlists. Each entry names a register input of the patched design and the cone that now drives it.
source $::env(ECO_EDITS)
if {[llength $eco_added_registers] || [llength $eco_removed_registers]} {
    error "eco: the patch adds registers ($eco_added_registers) or removes them ($eco_removed_registers), which this stage does not place or stitch"
}

# START CELLS
# Registers and macros are found by the names that synthesis gave them, without the suffix that tells the cell's kind.
set start_status [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        dict set registers [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}] $inst
    }
}

# INCREMENTAL ROUTING
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NEW CELLS AND NETS
set new_insts {}
set touched [dict create]
set lost [dict create]
set constant_loads {0 {} 1 {}}
set nets [dict create]
foreach cell $eco_cells {
    foreach {pin reference} [lindex $cell 2] {
        if {[lindex $reference 0] eq "net" && ![dict exists $nets [lindex $reference 1]]} {
            dict set nets [lindex $reference 1] [odb::dbNet_create $block [lindex $reference 1]]
        }
    }
}
foreach entry $eco_pins {
    set reference [lindex $entry 2]
    if {[lindex $reference 0] eq "net" && ![dict exists $nets [lindex $reference 1]]} {
        dict set nets [lindex $reference 1] [odb::dbNet_create $block [lindex $reference 1]]
    }
}

# The net that a reference names in the routed design. A port is taken behind its input buffer.
proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        net { return [dict get $::nets $name] }
        register {
            if {![dict exists $::registers $name]} { error "eco: no register $name in the start database" }
            return [[[dict get $::registers $name] findITerm $pin] getNet]
        }
        port {
            set net [[[ord::get_db_block] findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[lindex $loads 0] getInst] findITerm X] getNet]
            }
            return $net
        }
    }
    error "eco: reference $reference has no net"
}

proc connect_reference {iterm reference} {
    if {[lindex $reference 0] eq "constant"} {
        dict lappend ::constant_loads [lindex $reference 1] $iterm
        return
    }
    set net [reference_net $reference]
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

foreach cell $eco_cells {
    lassign $cell name master_name pins
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    lappend new_insts $inst
    foreach {pin reference} $pins {
        connect_reference [$inst findITerm $pin] $reference
    }
}

# REGISTER INPUTS
foreach entry $eco_pins {
    lassign $entry name pin reference
    set iterm [[dict get $registers $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} {
        dict set lost [$old getName] 1
        dict set touched [$old getName] 1
    }
    connect_reference $iterm $reference
    puts $log "register $name/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to $reference"
}

# TIE CELLS
# Constant inputs are tied in groups of nearby pins, each group no larger than the library's fanout limit.
set tie_master(1) sg13g2_tiehi
set tie_master(0) sg13g2_tielo
set tie_pin(1) L_HI
set tie_pin(0) L_LO
set tie_fanout 8
set tie_count 0
foreach value {0 1} {
    set loads [lsort -command {apply {{a b} {
        lassign [[$a getInst] getLocation] ax ay
        lassign [[$b getInst] getLocation] bx by
        expr {$ay != $by ? $ay - $by : $ax - $bx}
    }}} [dict get $constant_loads $value]]
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
        set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master($value)] eco_tie_$tie_count]
        set net [odb::dbNet_create $block eco_tie_net_$tie_count]
        [$tie findITerm $tie_pin($value)] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        dict set touched [$net getName] 1
        lappend new_insts $tie
        incr tie_count
    }
}
puts $log "tie cells $tie_count"
foreach name [dict keys $nets] {
    dict set touched $name 1
}

# DEAD LOGIC
# A net that lost its last load takes its driver with it, back to registers, ports and macros. Antenna diodes on such a net go too.
proc is_load {iterm} {
    expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]}
}
set removed {}
set candidates [dict keys $lost]
while {[llength $candidates]} {
    set name [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    if {[llength [lmap iterm [$net getITerms] { if {[is_load $iterm]} { set iterm } else continue }]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set busy 1 }
        }
        if {$busy} continue
    }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {$driver ne "NULL" && $cell eq [$driver getInst]} continue
        lappend removed [$cell getName]
        odb::dbInst_destroy $cell
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
                lappend candidates [$input getName]
                dict set touched [$input getName] 1
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset touched $name
    odb::dbNet_destroy $net
}
puts $log "removed cells [llength $removed]: $removed"

# FANOUT
# Where the new loads take a net over the library's fanout limit, they move behind a buffer of their own, with as many old loads as the buffer's own pin needs.
set buffer_count 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] <= $tie_fanout} continue
    set moved [lmap iterm $loads { if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} { set iterm } else continue }]
    foreach iterm $loads {
        if {[llength $loads] - [llength $moved] < $tie_fanout} break
        if {[lsearch -exact $moved $iterm] < 0} { lappend moved $iterm }
    }
    set pins [lmap iterm $moved { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell sg13g2_buf_1 \
        -buffer_name eco_buffer_$buffer_count -net_name eco_buffer_net_$buffer_count
    set buffer_net [[lindex $moved 0] getNet]
    lappend new_insts [[$buffer_net getFirstOutput] getInst]
    dict set touched [$buffer_net getName] 1
    puts $log "buffer eco_buffer_$buffer_count takes [llength $moved] of the [llength $loads] loads of $name"
    incr buffer_count
}

# PLACEMENT
# Each new cell starts at the mean of the placed pins it connects to, repeated so that cells fed only by new cells follow their neighbours.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts {
        set centre [pin_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}

# Fill is taken out only around the new cells, from the row of each cell's start point and two rows on either side, so that the legaliser finds room near it and the rest of the fill stays.
set clearance [dbu 30.0]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set windows {}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $clearance}] [expr {$y - 2 * $row_height}] \
        [expr {$x + [[$inst getMaster] getWidth] + $clearance}] [expr {$y + 3 * $row_height}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
puts $log "fill cells removed $fill_removed"

foreach inst $new_insts {
    puts $log "start [$inst getName] at [lmap value [$inst getLocation] { microns $value }]"
}

# Every start cell is locked, so that the legaliser moves only the new ones.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
check_placement
foreach inst $new_insts {
    puts $log "placed [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] { microns $value }]"
}

# ROUTING
# The touched nets lose their wires and are routed again; every other wire stays.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]
global_connect
detailed_route -output_drc [file join $reports eco_route_drc.rpt] \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

# ANTENNAS
set antennas [check_antennas -report_file [file join $reports eco_antenna.txt]]
puts $log "antenna violations after routing $antennas"

# FILL
filler_placement $fill_cells
global_connect
check_placement

set markers [file join $reports eco_route_check.rpt]
detailed_route -check_only -output_drc $markers
set file [open $markers]
set violations [regexp -all -line {^violation type} [read $file]]
close $file

set summary [open [file join $reports eco_summary.txt] w]
puts $summary "registers edited [llength $eco_pins]"
puts $summary "cells added [llength $new_insts]"
puts $summary "cells removed [llength $removed]"
puts $summary "fill cells removed $fill_removed"
puts $summary "nets rerouted [llength [dict keys $touched]]"
puts $summary "buffers for fanout $buffer_count"
puts $summary "router violations $violations"
puts $summary "antenna violations [check_antennas]"
puts $summary [format "cell area %.0f um2" [cell_area]]
close $summary
close $log

save_stage 5_2_route
