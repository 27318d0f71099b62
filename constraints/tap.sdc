# TAP PORTS
# trst_n clears the controller directly, and its release is timed against tck as a synchronous input.
set tap_edge [at_mean_arrival tck]
set tap_inputs [get_ports {tms tdi trst_n}]
set tap_outputs [get_ports {tdo tdo_en}]
set_input_delay {*}$tap_edge -max [expr {$port_share * $tap_period}] $tap_inputs
set_input_delay {*}$tap_edge -min 0.0 $tap_inputs
set_output_delay {*}$tap_edge -max [expr {$port_share * $tap_period}] $tap_outputs
set_output_delay {*}$tap_edge -min 0.0 $tap_outputs
