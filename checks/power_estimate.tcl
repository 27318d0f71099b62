source flow/settings.tcl

set stage $::env(POWER_STAGE)
set grade $::env(POWER_GRADE)
set output_dir $::env(POWER_DIR)
set label $::env(POWER_LABEL)

proc fail {message} {
    puts "power-estimate: FAIL, $message"
    exit 1
}

# TYPICAL CORNER
foreach lib $corner_libs(typ) {
    read_liberty $lib
}
# A session that cannot read the layout database takes the stage's DEF.
if {[info exists ::env(POWER_DEF)]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $::env(POWER_DEF)
} else {
    read_db [file join $::env(LAYOUT_DIR) $stage.odb]
}
read_sdc $::env(POWER_SDC)
source $rc_values
estimate_parasitics -placement

# Clocks are ideal until the tree is built, and their pins see no slew.
if {![string match {[23]_*} $stage]} {
    set_propagated_clock [all_clocks]
}

# ACTIVITY
# The simulator writes the nets of the flat netlist and not the pins of its cells, so each net's
# switching is given to every pin on it. A line of another form, or a net below a cell, stops the
# estimate, because those pins would silently fall back to propagated activity.
set design_nets [dict create]
foreach net [get_nets *] {
    dict set design_nets [string map {\\ ""} [get_full_name $net]] $net
}

set scope [split $::env(POWER_SCOPE) /]
set groups {}
set path {}
set duration ""
set timescale_ns ""
set activities {}
set saif [open $::env(POWER_SAIF)]
set line_number 0
while {[gets $saif line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
        if {[lindex $groups end] ne "NET" || $path ne $scope} {
            fail "net $name on SAIF line $line_number lies in [join $path /], not in [join $scope /]"
        }
        lappend activities [string map {\\ ""} $name] $high $toggles
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        lappend groups INSTANCE
        lappend path $name
    } elseif {[regexp {^\((SAIFILE|NET)$} $line -> group]} {
        lappend groups $group
    } elseif {$line eq ")"} {
        if {[lindex $groups end] eq "INSTANCE"} {
            set path [lrange $path 0 end-1]
        }
        set groups [lrange $groups 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns)\)$} $line -> size unit]} {
        set timescale_ns [expr {$size * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
    } elseif {![regexp {^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|PROGRAM_VERSION|VERSION|DATE|VENDOR|DIVIDER) .*\)$} $line]} {
        fail "unparsed SAIF line $line_number: $line"
    }
}
close $saif
if {$duration eq "" || $timescale_ns eq "" || [llength $activities] == 0} {
    fail "$::env(POWER_SAIF) has no duration, time scale or nets"
}
set duration_ns [expr {$duration * $timescale_ns}]

# Clock ports keep the activity of their SDC clocks.
set clock_ports [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}

set missing {}
set annotated {}
foreach {name high toggles} $activities {
    if {![dict exists $design_nets $name]} {
        lappend missing $name
        continue
    }
    set net [dict get $design_nets $name]
    set density [expr {$toggles / $duration_ns}]
    set duty [expr {double($high) / $duration}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input" && ![dict exists $clock_ports $name]} {
        set_power_activity -input_ports $port -density $density -duty $duty
    }
    dict set annotated $name 1
}
if {[llength $missing] > 0} {
    fail "nets of the run that $stage lacks: [llength $missing], such as [lrange $missing 0 4]"
}

# Sign-off asks for the activity of 95% of the pins, so the estimate does too.
set pin_count 0
set annotated_pins 0
dict for {name net} $design_nets {
    set count [llength [get_pins -quiet -of_objects $net]]
    incr pin_count $count
    if {[dict exists $annotated $name]} {
        incr annotated_pins $count
    }
}
set pin_share [expr {100.0 * $annotated_pins / max($pin_count, 1)}]
puts [format "activity: %d of %d cell pins (%.2f%%) on %d nets, from %.1f ns of the run" \
    $annotated_pins $pin_count $pin_share [dict size $annotated] $duration_ns]
if {$pin_share < 95.0} {
    fail [format "only %.2f%% of the cell pins have activity from the run" $pin_share]
}

# CLASSES AND UNITS
# A cell takes its unit from the first part of its name. Cells that the layout added (buffers, ties,
# the tree) carry none, and go with the unit of the cell that drives them, or else of the first
# cell that they drive. Added cells on a clock net form a unit of their own.
set block [ord::get_db_block]
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $::clock_nets [$net getName]]} {
            return 1
        }
    }
    return 0
}

proc unit_of {inst depth} {
    if {[regexp {^([^.]+)\.} [$inst getName] -> unit]} {
        return $unit
    }
    if {$depth > 16} {
        return "top level"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                return [unit_of [$driver getInst] [expr {$depth + 1}]]
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    return [unit_of [$load getInst] [expr {$depth + 1}]]
                }
            }
        }
    }
    return "top level"
}

set scene [sta::cmd_scene]
set power [dict create]
set classes {clock sequential combinational macro}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set class macro
    } elseif {[drives_clock $inst]} {
        set class clock
    } elseif {[$master isSequential]} {
        set class sequential
    } else {
        set class combinational
    }
    if {$class eq "clock" && ![string match *.* [$inst getName]]} {
        set unit "clock tree"
    } else {
        set unit [unit_of $inst 0]
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set key [list $unit $class]
    dict set power $key [expr {([dict exists $power $key] ? [dict get $power $key] : 0.0) + $total * 1e3}]
}

# REPORT
set report [file join $output_dir power_${grade}_$label.txt]
set tsv [open [file join $output_dir power_${grade}_$label.tsv] w]
puts $tsv [join [concat unit $classes total] \t]
set lines {}
lappend lines [format "%-16s %10s %10s %14s %10s %10s" unit {*}$classes total]
set sums [dict create]
set units [lsort -unique [lmap key [dict keys $power] {lindex $key 0}]]
foreach unit $units {
    set values {}
    set total 0.0
    foreach class $classes {
        set key [list $unit $class]
        set value [expr {[dict exists $power $key] ? [dict get $power $key] : 0.0}]
        lappend values [format %.3f $value]
        set total [expr {$total + $value}]
        dict set sums $class [expr {([dict exists $sums $class] ? [dict get $sums $class] : 0.0) + $value}]
    }
    puts $tsv [join [concat [list $unit] $values [format %.3f $total]] \t]
    lappend lines [format "%-16s %10s %10s %14s %10s %10.3f" $unit {*}$values $total]
}
set values {}
set total 0.0
foreach class $classes {
    lappend values [format %.3f [dict get $sums $class]]
    set total [expr {$total + [dict get $sums $class]}]
}
puts $tsv [join [concat [list total] $values [format %.3f $total]] \t]
close $tsv
lappend lines [format "%-16s %10s %10s %14s %10s %10.3f" total {*}$values $total]

set clock [lindex [all_clocks] 0]
foreach candidate [all_clocks] {
    if {[get_name $candidate] eq "clk_core"} {
        set clock $candidate
    }
}
set period [get_property $clock period]
set header [format "power estimate, %s, %s, typical corner, %s at %.3f ns (%.1f MHz): %.2f mW" \
    $stage $label [get_name $clock] $period [expr {1000.0 / $period}] $total]
set out [open $report w]
puts $out $header
puts $out "mW by top-level unit and class, placement-estimated parasitics, activity of the workload run on this netlist"
puts $out [join $lines \n]
close $out
puts $header
puts [join $lines \n]
report_power
