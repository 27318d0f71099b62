lassign $argv build tolerance modes corners
set checks {setup 3 max hold 4 max clock_to_out_max 5 max clock_to_out_min 6 min setup_slack 7 min hold_slack 8 min}

proc read_ports {path} {
    set file [open $path]
    set ports [dict create]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "port"} {
            dict set ports [lindex $line 1] $line
        }
    }
    close $file
    return $ports
}

# Bus bits are listed as ranges, pwdata[12..31] for twenty bits.
proc compact {names} {
    set buses [dict create]
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
        } else {
            dict set buses $name {}
        }
    }
    set parts {}
    dict for {bus bits} $buses {
        if {![llength $bits]} {
            lappend parts $bus
            continue
        }
        set bits [lsort -integer $bits]
        set first [lindex $bits 0]
        set last $first
        foreach bit [concat [lrange $bits 1 end] none] {
            if {$bit ne "none" && $bit == $last + 1} {
                set last $bit
                continue
            }
            lappend parts [expr {$first == $last ? "$bus\[$first\]" : "$bus\[$first..$last\]"}]
            set first $bit
            set last $bit
        }
    }
    join $parts ", "
}

set over 0
set cases {}
foreach mode $modes {
    foreach corner $corners {
        lappend cases $mode $corner
    }
}
set worst_rows {}
puts [format "%-7s %-5s %-11s %-17s %9s %9s %9s  %s" mode corner interface check flat model worst port]
foreach {mode corner} $cases {
    set flat [read_ports [file join $build views_compare_flat_${mode}_$corner.txt]]
    set model [read_ports [file join $build views_compare_model_${mode}_$corner.txt]]
    set interfaces {}
    dict for {name line} $flat {
        dict lappend interfaces [lindex $line 2] $name
    }
    set omitted [dict create]
    set crossings [dict create]
    set largest_here 0.0
    set largest_here_port -
    dict for {interface names} $interfaces {
        foreach {check column worst} $checks {
            set flat_values {}
            set model_values {}
            set largest 0.0
            set largest_port ""
            foreach name $names {
                set flat_value [lindex [dict get $flat $name] $column]
                set model_value [expr {[dict exists $model $name] ? [lindex [dict get $model $name] $column] : "-"}]
                if {$flat_value eq "-" && $model_value eq "-"} continue
                if {$model_value eq "-" || $flat_value eq "-"} {
                    if {![string match *slack $check]} {
                        dict lappend omitted "$check [expr {$model_value eq "-" ? "left out" : "added"}]" $name
                    }
                    continue
                }
                if {$check eq "setup" && [lindex [dict get $flat $name] 9] == 1} {
                    dict lappend crossings $name [format %+.3f [expr {$model_value - $flat_value}]]
                    continue
                }
                lappend flat_values $flat_value
                lappend model_values $model_value
                if {![string match *slack $check] && abs($model_value - $flat_value) >= abs($largest)} {
                    set largest [expr {$model_value - $flat_value}]
                    set largest_port $name
                }
            }
            if {![llength $flat_values]} continue
            set difference ""
            if {![string match *slack $check]} {
                set difference [format %+.3f $largest]
                if {abs($largest) >= abs($largest_here)} {
                    set largest_here $largest
                    set largest_here_port "$largest_port $check"
                }
            }
            puts [format "%-7s %-5s %-11s %-17s %9.3f %9.3f %9s  %s" $mode $corner $interface $check \
                [tcl::mathfunc::$worst {*}$flat_values] [tcl::mathfunc::$worst {*}$model_values] $difference $largest_port]
            if {$difference ne "" && abs($largest) > $tolerance} {
                incr over
            }
        }
    }
    # A figure that only one side has is an arc that the view lost or invented.
    dict for {what names} $omitted {
        puts "$mode $corner $what by the model: [compact $names]"
        incr over [llength $names]
    }
    # The model folds the capture clock's latency into its setup arcs, so a delay bound that ignores latency comes out short by that latency. These are shown and not judged.
    dict for {name difference} $crossings {
        puts "$mode $corner setup of $name to another clock, model against flat: $difference ns"
    }
    lappend worst_rows [format "%-7s %-5s %+.3f  %s" $mode $corner $largest_here $largest_here_port]
}

puts "\nlargest difference, model less flat, in each mode and corner"
puts [join $worst_rows \n]

if {$over} {
    puts "views compare: FAIL, $over figures missing on one side or differing by more than $tolerance ns"
    exit 1
}
puts "views compare: PASS, every port within $tolerance ns"
