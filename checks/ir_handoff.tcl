package require json

lassign $argv report output limits

# REPORT
if {![file exists $report]} {
    puts "ERROR no sign-off report at $report"
    exit 1
}
set file [open $report]
set data [json::json2dict [read $file]]
close $file

# FIGURES
# The run's own figures come first, and the ir check's figures stand in where a partial run left them out there.
set figures [dict get $data figures]
if {[dict exists $data checks ir figures]} {
    set figures [dict merge [dict get $data checks ir figures] $figures]
}
set missing {}
foreach name {ir_drop_mv ir_drop_pct} {
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "ERROR $report has no [join $missing { or }]"
    exit 1
}
set status [expr {[dict exists $data checks ir status] ? [dict get $data checks ir status] : "not run"}]

set file [open $limits]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $file] -> limit]} {
    puts "ERROR no ir_drop_pct in $limits"
    exit 1
}
close $file

# HAND-OFF
set lines [list \
    "# Static IR drop of [dict get $data name] at the peak workload, from $report" \
    "ir_drop_mv [dict get $figures ir_drop_mv]" \
    "ir_drop_pct [dict get $figures ir_drop_pct]" \
    "limit_pct $limit" \
    "ir_check $status" \
    "verdict [dict get $data verdict]"]
if {[dict exists $figures power_mw]} {
    lappend lines "power_mw [dict get $figures power_mw]"
}
file mkdir [file dirname $output]
set file [open $output w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
