source flow/common.tcl
open_scenes 3_4_placed

set_dont_use $layout_dont_use
estimate_parasitics -placement

# CLOCK TREES
# The tree takes buffers alone. Left to pick from the libraries, it once took inverters as well and built clk_core 13 levels deep with 1,270 cells, against 8 levels and 771 buffers.
set_mode shift
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers
set_mode func
estimate_parasitics -placement
set ::clock_tree_built 1

# PCLK TO CLK_CORE
# In shift and capture one test clock drives both trees, but the tree builder balances each port's net alone, so the pclk tree comes out about 0.7 ns early at the slow corner. Buffers at the pclk root bring its mean arrival up to that of clk_core.
set pclk_root [[[ord::get_db_block] findBTerm pclk] getNet]
set target [mean_clock_arrival clk_core func_slow]
set added 0
while {[mean_clock_arrival pclk func_slow] < $target - $pclk_tolerance && $added < 16} {
    insert_buffer -net [$pclk_root getName] -buffer_cell $pclk_delay_cell -buffer_name pclk_balance_$added -net_name pclk_balance_$added
    estimate_parasitics -placement
    incr added
}
puts [format "clock tree: %d buffers at the pclk root, mean arrival %.3f ns against %.3f ns of clk_core" \
    $added [mean_clock_arrival pclk func_slow] $target]

# SRAM CLOCK LEAD
# The tree builder clocks each macro as one more sink, at about the time of its read-data registers, and the template read then misses the 130 MHz grade's period by the macro's clock-to-output alone. Each macro's clock pins get a buffer of their own, driven from the tree buffer whose output, with that buffer and the wire to the macro, arrives closest to the aimed lead before the mean clock arrival of its read-data registers. The buffer must be within reach and keep the library's fanout limit. The read gains the lead and the macro's inputs lose it, which they can spare (floorplan note).
source flow/sram_lead.tcl
# The macro's own buffer and its wire to the two clock pins take about 0.23 ns at the slow corner, as measured on the gated tree; with less, the ranking passed over the buffer that clocks a read gate, which gives the aimed lead.
lead_macro_clocks clk_core $sram_lead $sram_lead_limit $sram_lead_reach $sram_lead_buffer $sram_lead_delay 0.23

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
set reports [file join $build reports]
file mkdir $reports
report_cts -out_file [file join $reports 4_1_cts.txt]
set summary [open [file join $reports 4_1_latency.txt] w]
report_latencies $summary {clk_core pclk tck}
set_mode shift
report_latencies $summary {test_clk}
set_mode func
close $summary

save_stage 4_1_cts
