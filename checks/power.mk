include tools/power_tools.mk

TYP_CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
WORKLOAD := +test=workload +seed=1
# Sign-off runs the testbench at the first clock's period.
WORKLOAD_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# CLOCK GATE DUTY
# A wrapper binds a counter into every wfs_clock_gate and runs the workload on the RTL. The gates, their
# clocks and the flip-flops behind each are read from the synthesized netlist, and each gate of the one
# must be in the other.
CHECKS += gate-duty
BAD_CHECKS += gate-duty-bad
DUTY_DIR := $(BUILD)/gate_duty
DUTY_NETLIST ?= $(NETLIST)
DUTY_FILES = $(RTL_FILES) $(filter-out $(PACKAGES),$(BENCH_FILES)) checks/gate_duty_tb.sv $(GATE_MODELS)

# gate_duty NETLIST LOG
gate_duty = python3 checks/gate_duty.py --log $(DUTY_DIR)/workload.log --netlist $(1) --liberty $(TYP_CELL_LIB) \
  --gate-rtl $(RTL_DIR)/wfs_clock_gate.sv --design design.json --scope gate_duty_tb.bench.dut \
  --tsv $(DUTY_DIR)/gate_duty.tsv --table $(DUTY_DIR)/gate_duty.txt > $(2) 2>&1

gate-duty: $(DUTY_NETLIST)
	$(call run_duty_simulation,gate_duty_tb,$(DUTY_FILES),$(WORKLOAD) +period_ns=$(WORKLOAD_PERIOD),$(DUTY_DIR)/verilator,$(DUTY_DIR)/workload.log)
	@$(call gate_duty,$(DUTY_NETLIST),$(DUTY_DIR)/gate_duty.log); status=$$?; cat $(DUTY_DIR)/gate_duty.log; exit $$status
	@echo "$@: $(DUTY_DIR)/gate_duty.tsv and gate_duty.txt"

# The first gate's output net is renamed in a copy of the netlist, so its flip-flops lose their clock.
gate-duty-bad: gate-duty
	sed '0,/\.GCLK(/ s/\.GCLK( *\([^ )]*\) *)/.GCLK(\1_renamed )/' $(DUTY_NETLIST) > $(DUTY_DIR)/gclk_renamed.v
	$(call refuse,$(call gate_duty,$(DUTY_DIR)/gclk_renamed.v,$(DUTY_DIR)/gate_duty_bad.log),$(DUTY_DIR)/gate_duty_bad.log,_renamed clocks no flip-flop)

.PHONY: gate-duty gate-duty-bad
