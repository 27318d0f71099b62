source flow/settings.tcl

set build $::env(LAYOUT_DIR)
set final $::env(VIEW_DATABASE)
set handoff $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set side $::env(COMPARE_SIDE)
set view [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
set figures [file join $build views_compare_${side}_${mode}_$corner.txt]
set mode_sdc [file join $handoff ${top}_$mode.sdc]

# INTERFACES
# Each interface is listed with its clock in func, where the resets are bounded only by a delay that ignores clock latency and are not compared. In shift and capture the tester drives every port but the TAP's on test_clk, and the resets reach the registers directly, so they are compared there.
set interfaces {
    resets       -        {rst_core_n presetn}
    pixel        clk_core {pix_*}
    mirror_in    clk_core {mirror_in*}
    apb_in       pclk     {psel penable pwrite paddr* pwdata*}
    tap_in       tck      {tms tdi trst_n}
    scan_in      clk_core {scan_en scan_in*}
    slope        clk_core {slope_*}
    mirror_out   clk_core {mirror_out*}
    apb_out      pclk     {prdata* pready pslverr}
    tap_out      tck      {tdo tdo_en}
    scan_out     clk_core {scan_out*}
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

foreach lib $corner_libs($corner) {
    read_liberty $lib
}
set output [open $figures w]

if {$side eq "flat"} {
    # FLAT BLOCK
    read_db $final.odb
    source $rc_values
    set ::clock_tree_built 1
    read_sdc $mode_sdc
    read_spef ${final}_$corner.spef

    # The model has no register to refer a port budget to, so the wrapper takes the reference register's clock arrival from here.
    foreach name [lsort -unique [regexp -all -inline {(?:-reference_pin \[get_pins \{)[^\}]+} [read_text $mode_sdc]]] {
        set name [string range $name [string length "-reference_pin \[get_pins \{"] end]
        set pin [get_pins $name]
        puts $output "reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
} else {
    # WRAPPER AROUND THE TIMING VIEW
    read_lef $tech_lef
    read_lef [file join $handoff $top.lef]
    read_liberty [file join $handoff $view.lib]

    set ports [dict create]
    foreach mterm [[[ord::get_db] findMaster $top] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        dict lappend ports $name $bit
        dict set directions $name [string tolower [$mterm getIoType]]
    }
    set wrapper [file join $build views_wrapper.v]
    set file [open $wrapper w]
    puts $file "module ${top}_wrapper ([join [dict keys $ports] {, }]);"
    dict for {name bits} $ports {
        set range [expr {[lindex $bits 0] < 0 ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
        puts $file "  [dict get $directions $name] $range$name;"
    }
    puts $file "  $top u_block ([join [lmap name [dict keys $ports] { format ".%s(%s)" $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_wrapper

    # The mode's constraints are taken as they are, except for what names the block's inside. Case analysis on the TAP register has no pin to hold, and each budget against a reference register is moved by that register's arrival in the flat block, the late one for the latest data and the early one for the earliest. Common clock path pessimism between the reference and the launching register cannot be carried over.
    set arrivals [dict create]
    foreach {- name late early} [regexp -all -inline -line {^reference (\S+) (\S+) (\S+)$} [read_text [file join $build views_compare_flat_${mode}_$corner.txt]]] {
        dict set arrivals $name [list $late $early]
    }
    set lines {}
    foreach line [split [read_text $mode_sdc] \n] {
        if {[regexp {^set_case_analysis .*get_pins} $line]} continue
        if {[regexp {^set_(input|output)_delay (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> kind value before bound after name rest]} {
            lassign [dict get $arrivals $name] late early
            if {$kind eq "input"} {
                set value [expr {$value + ($bound eq "max" ? $late : $early)}]
            } else {
                set value [expr {$value - ($bound eq "max" ? $early : $late)}]
            }
            set line "set_${kind}_delay $value $before -$bound $after$rest"
        }
        lappend lines $line
    }
    set wrapper_sdc [file join $build views_wrapper_${mode}_$corner.sdc]
    set file [open $wrapper_sdc w]
    puts $file [join $lines \n]
    close $file
    read_sdc $wrapper_sdc
}

# PORT TIMING
# For an input, the setup is how long before the capturing edge at the clock pin the data must arrive, and the hold how long after it the data must stay. For an output, the clock to output is the arrival after the launching edge at the clock pin. A port without a timed path gives none.
proc value {pin property} {
    set value [get_property $pin $property]
    expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}
}

foreach {interface clock patterns} $interfaces {
    if {$mode ne "func" && $clock ne "tck"} {
        set clock test_clk
    }
    if {$clock eq "-"} continue
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set setup ""
        set hold ""
        set latest ""
        set earliest ""
        foreach edge {rise fall} {
            set late [value $port arrival_max_$edge]
            set early [value $port arrival_min_$edge]
            set setup_slack [value $port slack_max_$edge]
            set hold_slack [value $port slack_min_$edge]
            if {[get_property $port direction] eq "input"} {
                if {$late ne "" && $setup_slack ne ""} {
                    set setup [tcl::mathfunc::max {*}$setup [expr {$period - $late - $setup_slack}]]
                }
                if {$early ne "" && $hold_slack ne ""} {
                    set hold [tcl::mathfunc::max {*}$hold [expr {$hold_slack - $early}]]
                }
            } else {
                if {$late ne "" && $setup_slack ne ""} {
                    set latest [tcl::mathfunc::max {*}$latest $late]
                }
                if {$early ne "" && $hold_slack ne ""} {
                    set earliest [tcl::mathfunc::min {*}$earliest $early]
                }
            }
        }
        set slacks [list [value $port slack_max] [value $port slack_min]]

        # An input whose worst path ends on another clock is a crossing, which the constraints bound with a delay that ignores the capture clock's latency.
        set crossing ""
        if {$side eq "flat" && [get_property $port direction] eq "input"} {
            foreach path [find_timing_paths -from $port -path_delay max] {
                set crossing [expr {[get_full_name [get_property $path endpoint_clock]] ne $clock}]
            }
        }
        puts $output [join [lmap item [list port $name $interface $setup $hold $latest $earliest {*}$slacks $crossing] { expr {$item eq "" ? "-" : $item} }]]
    }
}
close $output
