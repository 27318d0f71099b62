set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_stuck_tie]
set stuck [odb::dbNet_create $block case_stuck_bit]
[$tie findITerm L_LO] connect $stuck
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $template_bank} break
}
set pin [$inst findITerm A_BIST_DIN\[5\]]
$pin disconnect
$pin connect $stuck
puts "bist case: [$inst getName]/A_BIST_DIN\[5\] stuck at 0"
