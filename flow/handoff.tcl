source flow/settings.tcl

set final $::env(VIEW_DATABASE)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# DESIGN
foreach lib [concat $corner_libs(slow) $corner_libs(fast)] {
    read_liberty $lib
}
read_db $final.odb
source $rc_values
set ::clock_tree_built 1

# ABSTRACT
# Every layer that the block uses is blocked over its whole outline, so the chip routes nothing across it and reaches the pins from outside only.
write_abstract_lef -bloat_occupied_layers [file join $handoff $top.lef]

# CONSTRAINTS
# Each mode is timed at the slow and the fast corner, as sign-off times it, so that each port budget takes the register nearest the mean clock arrival at both. The written files hold plain commands on ports and leaf pins and source nothing.
foreach corner {slow fast} {
    read_spef -name $corner ${final}_$corner.spef
}
foreach mode $handoff_modes {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner) -spef $corner
    }
    read_sdc -mode $mode constraints/$mode.sdc
}

# The writer names the slow library on every driving cell, which would keep the constraints from reading at another corner, so that name is taken out.
foreach mode $handoff_modes {
    set sdc [file join $handoff ${top}_$mode.sdc]
    write_sdc -mode $mode $sdc
    set file [open $sdc]
    set text [regsub -all -line {^(set_driving_cell) -library \S+} [read $file] {\1}]
    close $file
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
    # A mode read before its scene had timing would state its budgets against the bare clock edge.
    if {![string match *-reference_pin* $text]} {
        error "$sdc states no port budget against the clock tree"
    }
}
