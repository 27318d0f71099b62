# GATE SIMULATION
# Specify blocks are left out, so a netlist runs from X with zero delays, and FUNCTIONAL selects the plain behaviour of the kit's SRAM models.
# run_gate_simulation TOP FILES ARGUMENTS LOG [INCLUDE_DIRS]
run_gate_simulation = timeout $(CHECK_TIMEOUT) poppy sim -nospecify -DFUNCTIONAL --top $(1) --threads $(THREADS) \
  $(addprefix +incdir+,$(5)) $(2) $(3) > $(4) 2>&1

# LAYOUT DATABASE
# run_check_layout SCRIPT LOG, for a caller that judges the exit status itself
run_check_layout = timeout $(CHECK_TIMEOUT) $(call layout_command,$(1),$(2))
