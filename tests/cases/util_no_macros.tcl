foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
