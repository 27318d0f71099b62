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
