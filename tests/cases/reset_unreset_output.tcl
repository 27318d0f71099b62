set port_net [[$block findBTerm pslverr] getNet]
[$port_net getFirstOutput] disconnect
foreach inst [$block getInsts] {
    if {[string match *u_sram.rdata* [$inst getName]]} break
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] case_pslverr_buffer]
[$buffer findITerm A] connect [[$inst findITerm Q] getNet]
[$buffer findITerm X] connect $port_net
