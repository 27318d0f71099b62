foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} break
}

# A database from before the tree gets a plain one, so that the case also runs on a placed design.
if {[llength [[[sta::sta_to_db_pin $pin] getNet] getITerms]] > 200} {
    clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
}

# Two delay cells in front of one core flip-flop put it far behind the rest of its tree.
foreach step {1 2} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin
}
puts "skew case: two delay cells before [get_full_name $pin]"
