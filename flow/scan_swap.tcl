source flow/common.tcl
open_stage 2_3_pins

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLIP-FLOPS
# Every flip-flop outside the TAP takes its scan twin in place. The TAP's own flip-flops hold the test configuration and stay plain. The scan data input is left open until the chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master]} continue
    if {[lindex [clock_root [$inst findITerm CLK]] 0] eq "tck"} continue

    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swap $master]] $name.scan]
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan swap: $swapped flip-flops"

save_stage 2_4_scan_swap
