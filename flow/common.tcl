source flow/settings.tcl

set build $::env(LAYOUT_DIR)
set synth_dir $::env(SYNTH_DIR)

# LIBRARIES
read_liberty $slow_lib
foreach lib $macro_slow_libs {
    read_liberty $lib
}

proc open_stage {name} {
    read_db [file join $::build $name.odb]
    read_sdc $::func_sdc
    source $::rc_values
}

# From the clock tree on, every mode is timed at the slow and the fast corner in one session. A scene exists before its mode's constraints are read, so that the port budgets find the tree's mean arrival in it.
proc open_scenes {name} {
    foreach lib $::fast_libs {
        read_liberty $lib
    }
    read_db [file join $::build $name.odb]
    source $::rc_values
    foreach mode $::timing_modes {
        set_mode $mode
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
        }
        read_sdc -mode $mode [dict get $::mode_sdc $mode]
    }
    set_mode func
}

proc save_stage {name} {
    write_db [file join $::build $name.odb]
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

# Follows a clock pin back through buffers, inverters and clock gates to its port. Returns the port and whether the clock arrives inverted.
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} break
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs [[$pin getMTerm] getName] $pin
            }
        }
        if {[dict exists $inputs CLK]} {
            set next [dict get $inputs CLK]
        } elseif {[dict size $inputs] == 1} {
            set next [lindex $inputs 1]
            if {[string match *inv* [$master getName]]} {
                set inverted [expr {!$inverted}]
            }
        } else {
            break
        }
        set net [$next getNet]
    }
    return [list "" $inverted]
}

# A clock gate is sequential and has a CLK pin too, but no D.
proc is_flop {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}
}

# The cell behind a net, past buffers and inverters: a port, a flip-flop, other logic or nothing.
proc source_of {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {none} }
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
        if {[is_flop $inst]} { return [list flop $inst] }
        if {[llength $inputs] != 1} { return [list logic $inst] }
        set net [[lindex $inputs 0] getNet]
    }
    return {none}
}

# A first synchroniser stage takes its data from a flip-flop of another tree, or from a tie cell as in a reset synchroniser.
proc is_first_stage {inst} {
    lassign [source_of [[$inst findITerm D] getNet]] kind from
    if {$kind eq "flop"} {
        return [expr {[clock_root [$from findITerm CLK]] ne [clock_root [$inst findITerm CLK]]}]
    }
    expr {$kind eq "logic" && [string match *tie* [[$from getMaster] getName]]}
}

proc report_scenes {channel} {
    puts $channel [format "%-14s %9s %9s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [get_scenes] {
        set figures [lmap value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
            [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]] { expr {$value * 1e9} }]
        puts $channel [format "%-14s %9.3f %9.3f %9.3f %9.3f" [$scene name] {*}$figures]
    }
}

# Register clock arrivals of each clock in every scene, from the port budgets' own search.
proc report_latencies {channel clocks} {
    foreach clock $clocks {
        dict for {scene pins} [::clock_arrival::sinks $clock] {
            set times [dict values $pins]
            puts $channel [format "%-9s %-14s %5d registers  min %.3f  mean %.3f  max %.3f ns" $clock $scene [llength $times] \
                [tcl::mathfunc::min {*}$times] [::clock_arrival::mean $pins] [tcl::mathfunc::max {*}$times]]
        }
    }
}

# Enable timing of every clock gate: setup and hold at its GATE pin in each mode, the worse of the slow and fast corners, and the worst gate of each mode and check. The test enable is constant in every mode and has no check.
proc report_clock_gates {path} {
    set gates [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} { $inst getName } else continue
    }]
    set report [open $path w]
    puts $report "[llength $gates] clock gates ($::clock_gate_cell), enable checks in ns by mode, each the worse of slow and fast; mbist reads the func constraints"
    if {![llength $gates]} {
        close $report
        return
    }

    set slacks {}
    set pins [get_pins [lmap name $gates { set name $name/GATE }]]
    foreach scene [get_scenes] {
        regexp {^(.*)_([a-z]+)$} [$scene name] -> mode corner
        foreach {delay check} {max setup min hold} {
            foreach end [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count [llength $gates] \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set gate [get_full_name [[$end pin] instance]]
                set slack [expr {[$end slack] * 1e9}]
                if {![dict exists $slacks $gate $mode $check] || $slack < [lindex [dict get $slacks $gate $mode $check] 0]} {
                    dict set slacks $gate $mode $check [list $slack $corner]
                }
            }
        }
    }

    set line [format "%-60s" gate]
    foreach mode $::timing_modes {
        append line [format " %9s %9s" ${mode}_setup ${mode}_hold]
    }
    puts $report $line
    set worst {}
    foreach name [lsort $gates] {
        set gate [string map {\\ {}} $name]
        set line [format "%-60s" $gate]
        foreach mode $::timing_modes {
            foreach check {setup hold} {
                if {![dict exists $slacks $gate $mode $check]} {
                    append line [format " %9s" -]
                    continue
                }
                lassign [dict get $slacks $gate $mode $check] slack corner
                append line [format " %9.3f" $slack]
                if {![dict exists $worst $mode $check] || $slack < [lindex [dict get $worst $mode $check] 0]} {
                    dict set worst $mode $check [list $slack $corner $gate]
                }
            }
        }
        puts $report $line
    }

    puts $report "\nworst by mode"
    foreach mode $::timing_modes {
        foreach check {setup hold} {
            if {[dict exists $worst $mode $check]} {
                lassign [dict get $worst $mode $check] slack corner gate
                puts $report [format "%-8s %-6s %9.3f  %-5s %s" $mode $check $slack $corner $gate]
            } else {
                puts $report [format "%-8s %-6s %9s" $mode $check unchecked]
            }
        }
    }
    close $report
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Timing repair can move an input port's loads off its buffer onto the port's own net. Each such input gets a buffer of its own again, because sign-off wants one at every switching port.
proc buffer_bare_inputs {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set loads [$net getITerms]
        if {![llength $loads]} continue
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        insert_buffer -net [$net getName] -buffer_cell $::port_buffer_cell -buffer_name port_buffer_$name -net_name port_$name
        puts "port buffer: [$bterm getName]"
    }
}
