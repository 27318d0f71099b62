source flow/common.tcl
open_stage 3_3_stitched

set_dont_use $layout_dont_use
estimate_parasitics -placement

# PORT BUFFERS AND REPAIR
# Every switching port gets its own buffer, and the wide nets that scan adds (scan_en, the chain links) are buffered with the rest. The wire-length bound is what cuts the nets that case analysis or a tie holds constant, since they show no slew.
buffer_ports
repair_design -max_wire_length $max_wire_length
global_connect

# LEGALISATION
detailed_placement
check_placement -verbose

save_stage 3_4_placed
write_def [file join $build 3_4_placed.def]
write_verilog [file join $build 3_4_placed.v]
