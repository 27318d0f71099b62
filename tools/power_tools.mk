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
