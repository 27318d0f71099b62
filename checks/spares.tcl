set reach_target(nand2) 350.0
set reach_target(nor2) 350.0
set reach_target(and2) 350.0
set reach_target(or2) 350.0
set reach_target(inv) 350.0
set reach_target(buf) 350.0
set reach_target(mux2) 350.0
set reach_target(xor2) 350.0
set reach_target(tiehi) 350.0
set reach_target(tielo) 350.0
set reach_target(dff_core) 350.0
set reach_target(dff_pclk) 350.0
set reach_target(dff_tck) 350.0

# FIX SITES
# Cells that the planned metal-only fixes rewire, with the spare kinds that each fix takes there. Patterns are matched against instance names without their escapes.
set fix_sites {
    {u_tap.done_flag$*}        {nand2 1 and2 1}
    {u_tap.data_shift\[28\]$*} {and2 1}
}

# START PLACES SESSION
# One session holds one database, so the used spares' places in the start database are read in a session of its own, with SPARE_START_NAMES set.
if {[info exists ::env(SPARE_START_NAMES)]} {
    read_db $::env(CHECK_START_DB)
    set block [ord::get_db_block]
    foreach name $::env(SPARE_START_NAMES) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "start place: $name none"
        } else {
            puts "start place: $name [$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]"
        }
    }
    exit
}

# WIRE DELAY SESSION
# The check runs this file again in a session of its own with SPARE_WIRE_LENGTH set. A launch flip-flop drives a spare NAND gate, which drives the D pin of a scan flip-flop once through a wire of that length, given as a SPEF ladder of the flow's wire model, and once with no wire.
if {[info exists ::env(SPARE_WIRE_LENGTH)]} {
    source flow/settings.tcl
    set length $::env(SPARE_WIRE_LENGTH)
    set folder $::env(CHECK_SCRATCH)
    file mkdir $folder

    read_liberty $slow_lib
    read_lef $tech_lef
    read_lef $cell_lef
    set netlist [open [file join $folder spare_wire.v] w]
    puts $netlist "module spare_wire (clk, reset_n, low);"
    puts $netlist "  input clk, reset_n, low;"
    puts $netlist "  wire launch_far, launch_near, far, near;"
    foreach side {far near} {
        puts $netlist "  sg13g2_sdfrbp_1 launch_$side (.CLK(clk), .D(low), .SCD(low), .SCE(low), .RESET_B(reset_n), .Q(launch_$side));"
        puts $netlist "  sg13g2_nand2_1 spare_$side (.A(launch_$side), .B(reset_n), .Y($side));"
        puts $netlist "  sg13g2_sdfrbp_1 capture_$side (.CLK(clk), .D($side), .SCD(low), .SCE(low), .RESET_B(reset_n));"
    }
    puts $netlist "endmodule"
    close $netlist
    read_verilog [file join $folder spare_wire.v]
    link_design spare_wire
    create_clock -name clk -period 20 [get_ports clk]
    source $rc_values

    # SPEF LADDER
    set ohms_per_um [expr {[rsz::wire_signal_resistance [sta::cmd_corner]] * 1e-6}]
    set pf_per_um [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e-6 * 1e12}]
    set sections 20
    set section_r [expr {$ohms_per_um * $length / $sections}]
    set section_c [expr {$pf_per_um * $length / $sections}]
    set nodes [list spare_far:Y]
    for {set k 1} {$k < $sections} {incr k} {
        lappend nodes far:$k
    }
    lappend nodes capture_far:D
    set spef [open [file join $folder spare_wire.spef] w]
    puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_wire\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
    puts $spef "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    puts $spef "*D_NET far [expr {$pf_per_um * $length}]\n*CONN\n*I spare_far:Y O\n*I capture_far:D I\n*CAP"
    set index 0
    foreach node $nodes {
        set share [expr {$node in {spare_far:Y capture_far:D} ? $section_c / 2 : $section_c}]
        puts $spef "[incr index] $node $share"
    }
    puts $spef "*RES"
    for {set k 0} {$k < $sections} {incr k} {
        puts $spef "[expr {$k + 1}] [lindex $nodes $k] [lindex $nodes $k+1] $section_r"
    }
    puts $spef "*END"
    close $spef
    read_spef [file join $folder spare_wire.spef]

    set added 0.0
    foreach edge {rise fall} {
        set far [get_property [get_pins capture_far/D] arrival_max_$edge]
        set near [get_property [get_pins capture_near/D] arrival_max_$edge]
        set added [expr {max($added, $far - $near)}]
    }
    puts [format "wire figure: %.1f um adds %.3f ns (%.3f ohm/um, %.4f fF/um)" $length $added $ohms_per_um [expr {$pf_per_um * 1e3}]]
    exit
}

source checks/design.tcl
apply_case

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CELLS BY CLASS
set kinds {nand2 nor2 and2 or2 inv buf mux2 xor2 tiehi tielo dff_core dff_pclk dff_tck}
set flop_clock {dff_core clk_core dff_pclk pclk dff_tck tck}
set spares {}
set ties {}
set function_cells 0
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} || [string match *decap* [$master getName]]} continue
    if {[regexp {^spare_([^_]+)_(.+)_([0-9]+)$} [$inst getName] -> group kind]} {
        if {$kind eq "tie"} {
            dict lappend ties $group $inst
        } else {
            dict lappend spares $kind $inst
            dict incr counts($group) $kind
        }
        continue
    }
    incr function_cells
    if {[is_flop $inst] && [$inst findITerm D] ne "NULL"} {
        dict lappend registers [lindex [clock_root [$inst findITerm CLK]] 0] $inst
    }
}
set groups [concat [lsort [lsearch -all -inline [array names counts] g*]] [lsort [lsearch -all -inline -not [array names counts] g*]]]
foreach group [dict keys $ties] {
    if {$group ni $groups} { lappend groups $group }
}

puts "spare cells, $source"
puts [format "  %-6s%s %6s" group [join [lmap kind $kinds { format %9s $kind }] ""] ties]
set totals {}
set tie_total 0
foreach group $groups {
    set row [format "  %-6s" $group]
    foreach kind $kinds {
        set count [expr {[info exists counts($group)] && [dict exists $counts($group) $kind] ? [dict get $counts($group) $kind] : 0}]
        append row [format %9d $count]
        dict incr totals $kind $count
    }
    set group_ties [expr {[dict exists $ties $group] ? [llength [dict get $ties $group]] : 0}]
    incr tie_total $group_ties
    puts "$row[format %7d $group_ties]"
}
puts [format "  %-6s%s %6d" all [join [lmap kind $kinds { format %9d [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}] }] ""] $tie_total]
puts [format "  %d groups, %d spare cells, %d tie cells, %d function cells, %d function registers" [llength $groups] \
    [tcl::mathop::+ 0 {*}[dict values $totals]] $tie_total $function_cells [llength [concat {*}[dict values $registers]]]]

# SPARE RULES
set faults 0
proc fault {message} {
    puts "  FAIL $message"
    incr ::faults
}

proc tie_driven {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return 0 }
    string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]
}

# The cell behind a reset pin, past any number of buffers: a port, a tie cell, other logic or nothing. Repair leaves about twenty buffers in a row on the core reset.
proc reset_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { return "tie [$inst getName]" }
        if {[llength $inputs] != 1} { return "cell [$inst getName]" }
        set net [[lindex $inputs 0] getNet]
    }
    return none
}

# A spare flip-flop's reset must come from where some function register of its clock takes its own.
set reset_sources {}
dict for {clock members} $registers {
    foreach inst $members {
        set pin [$inst findITerm RESET_B]
        if {$pin ne "NULL"} {
            dict set reset_sources $clock [reset_source $pin] 1
        }
    }
}

# LIST OF USED SPARES
# An ECO's connections, one INSTANCE PIN NET a line. The spares that it names are used and held to their wiring, and every other spare stays free.
set edit_list [expr {[info exists ::env(CHECK_SPARE_EDITS)] ? $::env(CHECK_SPARE_EDITS) : ""}]
set connections {}
set used {}
if {$edit_list ne ""} {
    set file [open $edit_list]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin net_name]} {
            fault "unread line in $edit_list: $line"
            continue
        }
        lappend connections $inst_name $pin $net_name
        if {[string match spare_* $inst_name]} {
            dict lappend used $inst_name $pin $net_name
        }
    }
    close $file
}

puts "spare rules"
foreach group [dict values $ties] {
    foreach tie $group {
        if {![$tie isDoNotTouch]} { fault "[$tie getName] has no dont_touch" }
    }
}
dict for {kind members} $spares {
    foreach inst $members {
        set name [$inst getName]
        if {[dict exists $used $name]} continue
        if {[dict exists $flop_clock $kind]} {
            if {![tie_driven [$inst findITerm D]]} { fault "$name: D is not on a tie cell" }
            lassign [clock_root [$inst findITerm CLK]] root inverted
            if {$root ne [dict get $flop_clock $kind] || $inverted} {
                fault "$name: clock from '$root'[expr {$inverted ? ", inverted" : ""}], not [dict get $flop_clock $kind]"
            }
            set source [reset_source [$inst findITerm RESET_B]]
            if {[string match tie* $source] || ![dict exists $reset_sources [dict get $flop_clock $kind] $source]} {
                fault "$name: RESET_B is not on a reset of [dict get $flop_clock $kind] ($source)"
            }
            continue
        }
        if {![$inst isDoNotTouch]} { fault "$name has no dont_touch" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ![tie_driven $iterm]} {
                fault "$name: [[$iterm getMTerm] getName] is not on a tie cell"
            }
            if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                fault "$name: [[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
    }
}
puts "  $faults faults"

# USED SPARES
# A used spare keeps its place, orientation, master and dont_touch, has no input left on a tie cell and every listed pin on its listed net, and drives some cell that is not a free spare. The other connections of the list must be in place too.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc on_listed_net {inst pin net_name label} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fault "$label has no pin $pin"
        return
    }
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {[string map {\\ {}} $actual] ne [string map {\\ {}} $net_name]} {
        fault "$label: $pin is on $actual, the list gives $net_name"
    }
}

if {$edit_list ne ""} {
    set before $faults
    set start_db [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : ""}]
    puts "used spares, [dict size $used] in $edit_list, places from [expr {$start_db eq "" ? "no start database" : $start_db}]"
    set start_places {}
    if {$start_db eq ""} {
        fault "no start database to hold the used spares' places to"
    } else {
        set ::env(SPARE_START_NAMES) [dict keys $used]
        if {[catch {exec [info nameofexecutable] -threads 1 -no_splash -exit [info script] 2>@1} start_log]} {
            fault "no places read from $start_db"
            puts [join [lrange [split $start_log \n] end-5 end] \n]
        }
        unset ::env(SPARE_START_NAMES)
        foreach {match name place} [regexp -all -line -inline {^start place: (\S+) (.*)$} $start_log] {
            dict set start_places $name $place
        }
    }

    dict for {name listed} $used {
        set count $faults
        set inst [find_inst $name]
        if {$inst eq "NULL" || ![regexp {^spare_([^_]+)_(.+)_([0-9]+)$} [$inst getName] -> group kind]} {
            fault "used $name is no spare cell of this database"
            continue
        }
        set place "[$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]"
        if {[dict exists $start_places $name]} {
            set start [dict get $start_places $name]
            if {$start eq "none"} {
                fault "used $name is not in the start database"
            } elseif {$start ne $place} {
                fault "used $name moved or changed, $start in the start database, $place here"
            }
        } elseif {$start_db ne ""} {
            fault "used $name has no place from the start database"
        }
        if {![$inst isDoNotTouch]} { fault "used $name has no dont_touch" }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [tie_driven $iterm]} {
                fault "used $name: [[$iterm getMTerm] getName] is still on the tie net [[$iterm getNet] getName]"
            }
        }
        foreach {pin net_name} $listed {
            on_listed_net $inst $pin $net_name "used $name"
        }

        # A load on another used spare counts, since fixes chain spares.
        set loads {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            set pin_loads {}
            if {$net ne "NULL"} {
                foreach load [$net getITerms] {
                    set load_name [[$load getInst] getName]
                    if {[$load isInputSignal] && (![string match spare_* $load_name] || [dict exists $used $load_name])} {
                        lappend pin_loads $load_name
                    }
                }
                foreach port [$net getBTerms] {
                    lappend pin_loads "port [$port getName]"
                }
            }
            if {![llength $pin_loads]} {
                fault "used $name: [[$iterm getMTerm] getName] drives nothing but free spares"
            }
            lappend loads {*}$pin_loads
        }
        puts [format "  %-22s %-8s group %-4s %-4s drives %s" $name $kind $group [expr {$faults == $count ? "ok" : "FAIL"}] [expr {[llength $loads] ? [join $loads {, }] : "nothing"}]]
    }

    set others 0
    foreach {inst_name pin net_name} $connections {
        if {[dict exists $used $inst_name]} continue
        incr others
        set inst [find_inst $inst_name]
        if {$inst eq "NULL"} {
            fault "connection $inst_name $pin: no such cell"
            continue
        }
        on_listed_net $inst $pin $net_name "connection $inst_name"
    }
    puts "  $others other connections of the list checked, [expr {$faults - $before}] faults"
}

# REACH
# Each kind must be within its target of every function register, Manhattan from centre to centre. The pclk and tck flip-flops serve the registers of their own clock only.
# With a list of used spares the figures are those of the free spares. A kind that the used spares leave beyond its target is consumed, which is reported and does not fail, while a kind beyond it with every spare counted still fails.
proc farthest {served candidates target} {
    set points {}
    foreach spare $candidates {
        lappend points {*}[centre $spare] $spare
    }
    set worst -1
    set beyond 0
    foreach register $served {
        lassign [centre $register] x y
        set best inf
        foreach {sx sy spare} $points {
            set d [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$d < $best} {
                set best $d
                set nearest $spare
            }
        }
        if {[microns $best] > $target} { incr beyond }
        if {$best > $worst} {
            set worst $best
            set worst_register $register
            set worst_spare $nearest
        }
    }
    list [microns $worst] $beyond $worst_register $worst_spare
}

set all_registers [concat {*}[dict values $registers]]
set worst_reach 0.0
set consumed {}
set verdict_width [expr {[dict size $used] ? 8 : 4}]
puts "reach"
foreach kind $kinds {
    set served $all_registers
    if {$kind in {dff_pclk dff_tck}} {
        set clock [dict get $flop_clock $kind]
        set served [expr {[dict exists $registers $clock] ? [dict get $registers $clock] : {}}]
    }
    set candidates [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}]
    if {![llength $candidates] || ![llength $served]} {
        puts [format "  %-8s FAIL no spare of this kind for %d registers" $kind [llength $served]]
        incr faults
        continue
    }
    lassign [farthest $served $candidates $reach_target($kind)] reach beyond worst_register worst_spare
    set verdict [expr {$reach <= $reach_target($kind) ? "ok" : "FAIL"}]
    set note ""
    if {[dict size $used]} {
        set free [lmap spare $candidates { if {[dict exists $used [$spare getName]]} continue; set spare }]
        if {![llength $free]} {
            if {$verdict eq "ok"} {
                set verdict consumed
                lappend consumed $kind
            } else {
                incr faults
            }
            puts [format "  %-8s no free spare left, %.1f um of %.0f with the used ones, %s" $kind $reach $reach_target($kind) $verdict]
            continue
        }
        set used_reach $reach
        lassign [farthest $served $free $reach_target($kind)] reach beyond worst_register worst_spare
        if {$verdict eq "ok" && $reach > $reach_target($kind)} {
            set verdict consumed
            lappend consumed $kind
        }
        if {$reach != $used_reach} {
            set note [format ", %.1f um with the used ones" $used_reach]
        }
    }
    if {$verdict eq "FAIL"} { incr faults }
    if {$verdict ne "consumed" && $reach > $worst_reach} {
        set worst_reach $reach
        set worst_kind $kind
    }
    puts [format "  %-8s %7.1f um of %5.0f %-*s %4d of %4d registers beyond, worst %s to %s%s" $kind $reach $reach_target($kind) $verdict_width $verdict \
        $beyond [llength $served] [$worst_register getName] [$worst_spare getName] $note]
}
if {[llength $consumed]} {
    puts "  consumed by the used spares: [join $consumed {, }]"
}

# WIRE DELAY
# The worst reach is timed as a wire from the weakest spare gate to a scan flip-flop's D pin.
set wire_length [format %.1f $worst_reach]
set ::env(SPARE_WIRE_LENGTH) $wire_length
if {![info exists ::env(CHECK_SCRATCH)]} {
    set ::env(CHECK_SCRATCH) [file join $build checks spares]
}
set wire_figure ""
if {$worst_reach > 0 && ![catch {exec [info nameofexecutable] -threads 1 -no_splash -exit [info script] 2>@1} wire_log]} {
    regexp -line {^wire figure: (.*)$} $wire_log -> wire_figure
}
unset ::env(SPARE_WIRE_LENGTH)
if {$wire_figure eq ""} {
    puts "wire delay: FAIL no figure for $wire_length um"
    if {[info exists wire_log]} {
        puts [join [lrange [split $wire_log \n] end-5 end] \n]
    }
    incr faults
} else {
    puts "wire delay, sg13g2_nand2_1 into sg13g2_sdfrbp_1 D at the slow corner, length of the $worst_kind reach: $wire_figure"
}

# FIX SITES
# Spares are handed out in list order, so that two sites never count on the same cell. With a list of used spares each planned spare is reported as used or still free.
puts "fix sites"
set taken {}
foreach {pattern needs} $fix_sites {
    set matches [lmap inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { set inst } else continue
    }]
    if {[llength $matches] != 1} {
        puts "  FAIL $pattern matches [llength $matches] cells"
        incr faults
        continue
    }
    set site [lindex $matches 0]
    lassign [centre $site] x y
    foreach {kind count} $needs {
        for {set k 0} {$k < $count} {incr k} {
            set best inf
            set nearest ""
            foreach spare [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}] {
                if {$spare in $taken} continue
                lassign [centre $spare] sx sy
                set d [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$d < $best} {
                    set best $d
                    set nearest $spare
                }
            }
            if {$nearest eq ""} {
                puts [format "  %-32s %-8s FAIL no spare left" [$site getName] $kind]
                incr faults
                continue
            }
            lappend taken $nearest
            set distance [microns $best]
            if {$distance > $reach_target($kind)} {
                set verdict FAIL
                incr faults
            } elseif {[dict size $used]} {
                set verdict [expr {[dict exists $used [$nearest getName]] ? "used" : "free"}]
            } else {
                set verdict ok
            }
            regexp {^spare_([^_]+)_} [$nearest getName] -> group
            puts [format "  %-32s %-8s group %-4s %-22s %7.1f um %s" [$site getName] $kind $group [$nearest getName] $distance $verdict]
        }
    }
}

set usage ""
if {[dict size $used]} {
    set usage ", [dict size $used] used, [expr {[llength $consumed] ? [join $consumed] : "none"}] consumed"
}
if {$faults} {
    puts "spares: FAIL, $faults faults$usage"
    exit 1
}
puts "spares: PASS$usage"
