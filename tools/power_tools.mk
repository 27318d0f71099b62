# GATE DUTY
# The wrapper with its bound counters is built in Verilator, as sign-off builds the testbench, and run once.
# run_duty_simulation TOP FILES ARGUMENTS FOLDER LOG
define run_duty_simulation
	@rm -rf $(4) && mkdir -p $(4)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --timescale 1ns/1ps -DFUNCTIONAL +incdir+$(TB_DIR) --top-module $(1) -Mdir $(4) -o $(1) $(2) > $(4)/build.log 2>&1 \
	  || { tail -20 $(4)/build.log; exit 1; }
	timeout $(CHECK_TIMEOUT) $(4)/$(1) $(3) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# POWER ESTIMATE
# Poppy runs the testbench on a layout stage's netlist and writes the switching of every net below
# SCOPE to a SAIF file. It writes no pins of kit cells, which the estimate allows for.
# run_activity_simulation FILES ARGUMENTS SCOPE SAIF LOG
run_activity_simulation = timeout $(CHECK_TIMEOUT) poppy sim -nospecify -DFUNCTIONAL --top maltonic_wfs_tb --threads $(THREADS) \
  +incdir+$(TB_DIR) --activity $(4) --activity-scope $(3) $(1) $(2) > $(5) 2>&1

# The report runs in the layout tool on the stage's database, and again in OpenROAD on its DEF,
# because sign-off's power check runs in OpenROAD. On the same activity the layout tool gives the
# flip-flops about two thirds of OpenROAD's power (14.7 against 22.4 mW at 115 MHz after the clock
# tree, where sign-off's report of the routed design has 22.3 mW), so OpenROAD's figure is the one
# to hold against sign-off.
# run_power_reports SCRIPT DEF LOG_STEM, with the grade's settings in the environment
run_power_reports = POWER_LABEL=layout_tool $(call run_check_layout,$(1),$(3)_layout_tool.log) \
  && POWER_LABEL=openroad POWER_DEF=$(2) timeout $(CHECK_TIMEOUT) openroad -threads $(THREADS) -no_splash -exit $(1) > $(3)_openroad.log 2>&1
POWER_LABELS := layout_tool openroad
