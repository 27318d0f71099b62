source [file join [file dirname [info script]] common.sdc]

# CORE AND APB CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# TEST CONFIGURATION
# The TAP's scan configuration register holds scan_mode at 0 in functional use. The clock gates then follow their enables, the resets pass through their synchronisers and the SRAM read data reaches its registers.
set_case_analysis 0 [get_pins [get_full_name [get_cells -hierarchical *u_tap*scan_mode*]]/Q]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival pclk]

# Pixel port from the neighbouring slice
set_input_delay {*}$core_edge -max 3.3 [get_ports pix_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports pix_*]

# Slope records to the reconstructor
set_output_delay {*}$core_edge -max 4.2 [get_ports slope_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports slope_*]

# Mirror-command pass-through
set_input_delay {*}$core_edge -max 3.75 [get_ports mirror_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports mirror_in*]
set_output_delay {*}$core_edge -max 3.75 [get_ports mirror_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports mirror_out*]

# Scan ports, idle in this mode
set_input_delay {*}$core_edge -max [expr {$port_share * $core_period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max [expr {$port_share * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# APB3 slave
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_edge -max [expr {$port_share * $apb_period}] $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max [expr {$port_share * $apb_period}] $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

source [file join [file dirname [info script]] tap.sdc]

# CROSSINGS
# Configuration and status words cross from pclk to clk_core behind a synchronised request. Bound them to one core period so the word settles before the request's second stage, and drop hold, which is meaningless across unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Status snapshots and the acknowledge cross from clk_core to pclk through a two-flop synchroniser, bounded to one APB period.
set_max_delay -ignore_clock_latency $apb_period -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# The BIST request level and the scan configuration leave the TAP for the core through a synchroniser or as static levels, bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# BIST done and the held results reach the TAP through its synchroniser, bounded to one TCK period.
set_max_delay -ignore_clock_latency $tap_period -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# ASYNCHRONOUS RESETS
# rst_core_n is asserted at any time and released through its synchroniser, so its spread to the first stages and to the scan bypass is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# presetn likewise, bounded to the shortest period of the clocks that synchronise it.
set_max_delay -ignore_clock_latency $core_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
