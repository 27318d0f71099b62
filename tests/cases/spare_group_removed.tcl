# The tap group holds the only spare flip-flops on tck, so without it no layout can meet the reach of dff_tck.
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_tap_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "spare case: tap group removed, $removed cells"
