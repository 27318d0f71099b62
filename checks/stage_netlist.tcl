source flow/settings.tcl

read_db [file join $::env(LAYOUT_DIR) $::env(POWER_STAGE).odb]
write_verilog $::env(POWER_NETLIST)
write_def $::env(POWER_DEF)
