source flow/common.tcl
open_stage 2_5_grid

set_dont_use $layout_dont_use
global_placement -timing_driven -density $place_density -random_seed $place_seed

# CAPTURE REGISTERS
# The 512-word banks leave about 1.45 ns of the period after their read data for wire and setup, and the global placer drew some capture registers far from their pins. Each read data pin's register, and the single-fanout cells between them, move to just outside the halo in front of the pin, where legalisation finds them sites. This comes before stitching, so that the chains follow the registers' new places.
proc capture_cells {net} {
    set cells {}
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} { return {} }
        set cell [[lindex $loads 0] getInst]
        lappend cells $cell
        if {[is_flop $cell]} { return $cells }
        set outputs [lmap iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        set net [[lindex $outputs 0] getNet]
    }
    return {}
}

set block [ord::get_db_block]
set reach [dbu [expr {$macro_halo + 1.0}]]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        foreach cell [capture_cells [$iterm getNet]] {
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                set y [expr {[$box yMin] - $reach - [[$cell getMaster] getHeight]}]
            } else {
                set y [expr {[$box yMax] + $reach}]
            }
            $cell setLocation $x $y
            incr moved
        }
    }
}
puts "capture registers: $moved cells moved to their read data pins"

save_stage 3_1_global
