source flow/common.tcl
set ::clock_tree_built 1

# FLOW TIMING AT BOTH GRADES
# The layout is built and repaired at 130 MHz. This session times the final database on the flow's own parasitics under each grade's functional constraints, at the slow and fast corners, so that the run record can set the flow's slack beside sign-off's at both grades. It changes nothing in the layout.
foreach lib $fast_libs {
    read_liberty $lib
}
read_db [file join $build final.odb]
source $rc_values
set grades {func_115 constraints/func.sdc func_130 constraints/func_130.sdc}
foreach {mode sdc} $grades {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
    read_sdc -mode $mode $sdc
}
foreach corner {slow fast} {
    set spef [file join $build final_$corner.spef]
    if {![file exists $spef]} {
        puts stderr "grade timing: no $spef"
        exit 1
    }
    foreach {mode sdc} $grades {
        read_spef -corner ${mode}_$corner $spef
    }
}

set path [file join $build reports final_grades.txt]
set summary [open $path w]
puts $summary "flow timing of the final database on the flow's parasitics, functional constraints of each grade"
report_scenes $summary
close $summary
set file [open $path]
puts [read $file]
close $file
