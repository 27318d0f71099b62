source flow/settings.tcl

set build $::env(LAYOUT_DIR)
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db [file join $build final.odb]
source $rc_values
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef [file join $build final_$corner.spef]

# LIBERTY
# The model leaves out the driving cell that the constraints give every input, or each arc would count it twice at the top.
set_drive 0 [all_inputs]
write_timing_model -library_name ${top}_$corner [file join $handoff ${top}_$corner.lib]
file copy -force [file join $build final_$corner.spef] [file join $handoff ${top}_$corner.spef]

# ABSTRACT AND CONSTRAINTS
if {$corner eq "typ"} {
    write_abstract_lef [file join $handoff $top.lef]
    foreach mode {func mbist shift capture} {
        read_sdc -mode $mode constraints/$mode.sdc
        write_sdc -mode $mode [file join $handoff ${top}_$mode.sdc]
    }
}
