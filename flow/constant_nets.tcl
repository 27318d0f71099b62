# Every signal net whose driver is 0 or 1 in each timed mode, with its values by mode. Timing propagates no slew on these nets, held by case analysis or a tie, so slew repair passes them by, while sign-off's electrical check still reads their slew.
proc constant_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set values {}
        foreach mode $::timing_modes {
            set_mode $mode
            lappend values [sta::pin_sim_logic_value [sta::db_to_sta_pin $driver]]
        }
        if {[lsearch -not -regexp $values {^[01]$}] >= 0} continue
        dict set found [$net getName] [join $values /]
    }
    set_mode func
    return $found
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

# Farthest load from the driver, Manhattan: the load and its distance in um.
proc stage_reach {net} {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] ok dx dy
    set far_load ""
    set far 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$far_load eq "" || $distance > $far} {
            set far $distance
            set far_load $iterm
        }
    }
    list $far_load [microns $far]
}

# CONSTANT STAGES ON SIZE 4
# Design repair cuts constant nets at the wire-length bound but drives each piece with whatever buffer it likes, often a size 1. A buffer or inverter of size 1 or 2 that drives a constant net farther than the given reach takes the size 4 of its family.
proc size_constant_drivers {reach} {
    set db [ord::get_db]
    set resized 0
    foreach name [dict keys [constant_nets]] {
        set net [[ord::get_db_block] findNet $name]
        set inst [[$net getFirstOutput] getInst]
        if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_(?:buf|inv))_[12]$} [[$inst getMaster] getName] -> family]} continue
        if {[lindex [stage_reach $net] 1] <= $reach} continue
        $inst swapMaster [$db findMaster ${family}_4]
        incr resized
    }
    puts "constant nets: $resized drivers taken to size 4"
    return $resized
}

# REPORT
# A tree starts at a constant net whose driver is no buffer or inverter fed by another constant net, and takes in every constant net below it through buffers and inverters. Its sinks are the other loads. The stage with the farthest load is reported with the slew there at the slow corner, and so is the worst slew at any stage's farthest load, which timing gives only once the constants are lifted: the case analysis of the test configuration is removed in every mode, tie cells are disconnected, and the parasitics are estimated again. A tie cell has no timing arc, so a stage that it drives shows no slew. The session must end after this report, since it leaves the design changed.
proc report_constant_nets {path estimate_options} {
    set block [ord::get_db_block]
    set nets [constant_nets]
    set roots {}
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        set inst [[$net getFirstOutput] getInst]
        if {[is_repeater $inst]} {
            set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
            if {[dict exists $nets [[$input getNet] getName]]} continue
        }
        lappend roots $net
    }

    set trees {}
    foreach root $roots {
        set stages {}
        set sinks 0
        set pending [list $root]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            lappend stages $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_repeater $load]} {
                    set output [lindex [lmap pin [$load getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
                    if {[$output getNet] ne "NULL" && [dict exists $nets [[$output getNet] getName]]} {
                        lappend pending [$output getNet]
                        continue
                    }
                }
                incr sinks
            }
        }
        set longest {}
        set far_loads {}
        foreach net $stages {
            lassign [stage_reach $net] load reach
            if {$load eq ""} continue
            set stage_driver [[$net getFirstOutput] getInst]
            if {![string match sg13g2_tie* [[$stage_driver getMaster] getName]]} {
                lappend far_loads $load
            }
            if {$longest eq "" || $reach > [lindex $longest 3]} {
                set longest [list $net $stage_driver $load $reach]
            }
        }
        if {$longest ne ""} {
            lappend trees [list [[$root getFirstOutput] getInst] [dict get $nets [$root getName]] $sinks [llength $stages] $far_loads {*}$longest]
        }
    }

    foreach mode $::timing_modes {
        set_mode $mode
        foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical *u_tap*scan_mode*] -filter "direction == output"] {
            catch { unset_case_analysis $pin }
        }
        catch { unset_case_analysis [get_ports scan_en] }
    }
    foreach inst [$block getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
            }
        }
    }
    set_mode func
    estimate_parasitics {*}$estimate_options

    set report [open $path w]
    puts $report [format "%-40s %-16s %-7s %6s %6s  %-22s %-16s %7s %7s  %-60s %7s" \
        driver cell [join $::timing_modes /] sinks stages "longest stage" "stage driver" "span um" "slew ns" "far sink" "worst ns"]
    set worst 0.0
    foreach tree [lsort -real -decreasing -index 8 $trees] {
        lassign $tree driver values sinks stage_count far_loads net stage_driver load reach
        set slews {}
        foreach pin [concat [list $load] $far_loads] {
            set slew 0.0
            foreach mode $::timing_modes {
                set_mode $mode
                set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $pin] slew_max])}]
            }
            lappend slews $slew
        }
        set_mode func
        set tree_worst [tcl::mathfunc::max {*}$slews]
        set worst [expr {max($worst, $tree_worst)}]
        set slew [expr {[string match sg13g2_tie* [[$stage_driver getMaster] getName]] ? "-" : [format %.3f [lindex $slews 0]]}]
        puts $report [format "%-40s %-16s %-7s %6d %6d  %-22s %-16s %7.0f %7s  %-60s %7.3f" \
            [string map {\\ {}} [$driver getName]] [[$driver getMaster] getName] $values $sinks $stage_count \
            [$net getName] [[$stage_driver getMaster] getName] $reach $slew \
            [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"] $tree_worst]
    }
    puts $report [format "\n%d constant trees, %d constant nets, worst slew at a far sink %.3f ns" [llength $trees] [dict size $nets] $worst]
    close $report
}
