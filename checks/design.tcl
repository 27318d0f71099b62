source flow/common.tcl

# DESIGN
# CHECK_SOURCE is a layout database or a netlist. A netlist is linked against the kit's views, so that the same odb queries serve both.
set source $::env(CHECK_SOURCE)
if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $source
    link_design $top
}
set block [ord::get_db_block]

# A test case from tests/cases may change the design before it is checked.
proc apply_case {} {
    if {[info exists ::env(CHECK_CASE)]} {
        uplevel #0 source $::env(CHECK_CASE)
    }
}

# Reads the constraints, lets a test case act, and times the design with propagated clocks on sign-off's extraction of the routed design where the make file names it, else on the flow's own beside the database, else on wires estimated from the placement. Returns which.
proc time_check_design {sdc} {
    read_sdc $sdc
    source $::rc_values
    apply_case
    set spef [file rootname $::source].spef
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        set spef $::env(CHECK_SPEF)
    }
    if {[file exists $spef]} {
        read_spef $spef
        set wires "wires extracted in $spef"
    } else {
        estimate_parasitics -placement
        set wires "wires estimated from the placement"
    }
    set_propagated_clock [all_clocks]
    return $wires
}
