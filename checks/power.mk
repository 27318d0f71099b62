include tools/power_tools.mk

TYP_CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
WORKLOAD := +test=workload +seed=1
# Sign-off runs the testbench at the first clock's period.
WORKLOAD_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# CLOCK GATE DUTY
# A measurement for the gating table, not a sign-off check, so make signoff leaves it out.
# A wrapper binds a counter into every wfs_clock_gate and runs the workload on the RTL. The gates, their
# clocks and the flip-flops behind each are read from the synthesized netlist, and each gate of the one
# must be in the other.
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

# POWER ESTIMATE
# A judgement of a layout stage before routing; sign-off's power check alone signs power off, so make signoff leaves this out.
# The workload runs on a layout stage's own netlist at each grade's period, and its activity is read
# into a typical-corner power report of that stage with placement-estimated parasitics.
POWER_STAGE ?= 3_4_placed
POWER_DIR = $(BUILD)/power/$(POWER_STAGE)
POWER_GRADES := 115 130
POWER_PERIOD_115 := $(WORKLOAD_PERIOD)
POWER_PERIOD_130 := $(GRADE_130_PERIOD)
POWER_SDC_115 := constraints/func.sdc
POWER_SDC_130 := constraints/func_130.sdc
SIGNOFF_POWER_115 := 42.5
SIGNOFF_POWER_130 := 47.9
ACTIVITY_SCOPE := maltonic_wfs_tb.dut
ACTIVITY_FILES = $(GATE_MODELS) $(PACKAGES) $(POWER_DIR)/netlist.v $(filter-out $(PACKAGES),$(BENCH_FILES))

# power_report GRADE SDC SAIF LOG_STEM
power_report = export POWER_STAGE=$(POWER_STAGE) POWER_GRADE=$(1) POWER_DIR=$(POWER_DIR) POWER_SDC=$(2) POWER_SAIF=$(3) \
  POWER_SCOPE=$(subst .,/,$(ACTIVITY_SCOPE)); $(call run_power_reports,checks/power_estimate.tcl,$(POWER_DIR)/stage.def,$(4))
# Each grade's period and constraints, in the shell variables period and sdc
grade_settings = case $(1) in 115) period=$(POWER_PERIOD_115); sdc=$(POWER_SDC_115);; 130) period=$(POWER_PERIOD_130); sdc=$(POWER_SDC_130);; esac

power-estimate:
	$(call need,$(LAYOUT_DIR)/$(POWER_STAGE).odb,database)
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	POWER_STAGE=$(POWER_STAGE) POWER_NETLIST=$(POWER_DIR)/netlist.v POWER_DEF=$(POWER_DIR)/stage.def \
	  $(call run_layout,checks/stage_netlist.tcl,$(POWER_DIR)/netlist.log)
	@for grade in $(POWER_GRADES); do \
	  $(call grade_settings,$$grade); \
	  $(call run_activity_simulation,$(ACTIVITY_FILES),$(WORKLOAD) +period_ns=$$period,$(ACTIVITY_SCOPE),$(POWER_DIR)/activity_$$grade.saif,$(POWER_DIR)/workload_$$grade.log); \
	  $(call simulated,BENCH,$(POWER_DIR)/workload_$$grade.log) || { echo "$@: the workload failed on $(POWER_STAGE) at $$period ns"; exit 1; }; \
	done
	@for grade in $(POWER_GRADES); do \
	  $(call grade_settings,$$grade); \
	  $(call power_report,$$grade,$$sdc,$(POWER_DIR)/activity_$$grade.saif,$(POWER_DIR)/power_$${grade}) \
	    || { grep -h -e FAIL -e Error $(POWER_DIR)/power_$${grade}_*.log; exit 1; }; \
	done
	@for label in $(POWER_LABELS); do cat $(POWER_DIR)/power_115_$$label.txt; echo; done
	@{ printf '%-6s %-12s %8s %11s %14s %8s %8s %10s\n' grade report clock sequential combinational macro total 'release 3.0'; \
	  for grade in $(POWER_GRADES); do \
	    case $$grade in 115) reference=$(SIGNOFF_POWER_115);; 130) reference=$(SIGNOFF_POWER_130);; esac; \
	    for label in $(POWER_LABELS); do \
	      awk -v grade=$$grade -v label=$$label -v reference=$$reference '$$1 == "total" \
	        {printf "%-6s %-12s %8.2f %11.2f %14.2f %8.2f %8.2f %10s\n", grade, label, $$2, $$3, $$4, $$5, $$6, reference}' \
	        $(POWER_DIR)/power_$${grade}_$$label.tsv; \
	    done; \
	  done; \
	  echo "mW at the typical corner, $(POWER_STAGE), placement-estimated parasitics. Release 3.0 is sign-off's routed and extracted figure."; \
	  case $(POWER_STAGE) in 2_*|3_*) echo "$(POWER_STAGE) has no clock tree yet: the clock class holds the gates alone, and the clocks are ideal.";; esac; \
	} | tee $(POWER_DIR)/summary.txt

# One net of the 115 MHz run is renamed in a copy of its activity, so the run no longer matches the layout.
power-estimate-bad:
	$(call need,$(POWER_DIR)/activity_115.saif,activity of make power-estimate)
	sed '0,/^(_[0-9]*_ (T0/ s/^(\(_[0-9]*_\) (T0/(\1_renamed (T0/' $(POWER_DIR)/activity_115.saif > $(POWER_DIR)/activity_renamed.saif
	$(call refuse,$(call power_report,bad,$(POWER_SDC_115),$(POWER_DIR)/activity_renamed.saif,$(POWER_DIR)/power_bad),$(POWER_DIR)/power_bad_layout_tool.log,that $(POWER_STAGE) lacks)

.PHONY: gate-duty gate-duty-bad power-estimate power-estimate-bad
