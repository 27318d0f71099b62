set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set i 0} {$i < 4000} {incr i} {
    odb::dbInst_create $block $master hold[expr {900000 + $i}]
}
