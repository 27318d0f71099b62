source [file join [file dirname [info script]] common.sdc]

# TEST CLOCK
# The tester drives clk_core and pclk from one source, so both trees belong to one clock here.
create_clock -name test_clk -period $test_period [get_ports {clk_core pclk}]
set_clock_uncertainty -setup 0.25 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# TEST CONFIGURATION
# The TAP's scan configuration register holds scan_mode at 1 for the whole test. It opens the clock gates, bypasses the reset synchronisers and clears the SRAM read registers.
set scan_mode_register [get_full_name [get_cells -hierarchical *u_tap*scan_mode*]]
set_case_analysis 1 [get_pins $scan_mode_register/Q]
set scan_mode_inverted [get_pins -quiet $scan_mode_register/Q_N]
if {[llength $scan_mode_inverted]} {
    # The complement output, where the register has one, is held to match.
    set_case_analysis 0 $scan_mode_inverted
}

# scan_en selects shift or capture for the whole pattern, so it is a constant in each mode.
set_case_analysis $scan_enable [get_ports scan_en]

# PORT BUDGETS
# Every port except the TAP's is driven and strobed by the tester on test_clk, the resets included.
source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival test_clk]
set test_inputs [get_ports {rst_core_n presetn pix_* mirror_in* psel penable pwrite paddr* pwdata* scan_en scan_in*}]
set test_outputs [get_ports {slope_* mirror_out* prdata* pready pslverr scan_out*}]
set_input_delay {*}$test_edge -max [expr {$port_share * $test_period}] $test_inputs
set_input_delay {*}$test_edge -min 0.0 $test_inputs
set_output_delay {*}$test_edge -max [expr {$port_share * $test_period}] $test_outputs
set_output_delay {*}$test_edge -min 0.0 $test_outputs

source [file join [file dirname [info script]] tap.sdc]

# CROSSINGS
# The BIST request leaves the TAP through the core's synchroniser, bounded to one test period.
set_max_delay -ignore_clock_latency $test_period -from [get_clocks tck] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks test_clk]

# BIST done and its results reach the TAP through its synchroniser, bounded to one TCK period.
set_max_delay -ignore_clock_latency $tap_period -from [get_clocks test_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks tck]
