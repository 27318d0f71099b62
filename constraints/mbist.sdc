# Memory BIST runs on clk_core with pclk and tck free, and its enable is the state of a running sequencer that changes around every A_BIST_EN edge. No case analysis can pick out the BIST paths without hiding those transitions, so this mode times the same clocks, ports and crossings as func.
source [file join [file dirname [info script]] func.sdc]
