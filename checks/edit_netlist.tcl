source checks/design.tcl
apply_case
write_verilog $::env(CHECK_OUTPUT)
puts "wrote $::env(CHECK_OUTPUT) from $source with $::env(CHECK_CASE)"
