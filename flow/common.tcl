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

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential] && [$inst findITerm CLK] ne "NULL"}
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
