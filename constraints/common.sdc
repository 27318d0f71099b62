# CLOCK PERIODS
# The core period is the 115 MHz grade's unless a grade's own constraints set it before sourcing these.
if {![info exists core_period]} {
    set core_period 8.695
}
set apb_period 20.0
set tap_period 50.0
set test_period 40.0
set port_share 0.4

# TAP CLOCK
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports slope_*]
