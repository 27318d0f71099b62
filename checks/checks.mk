include tools/checks_tools.mk

CHECKS_DIR := $(BUILD)/checks$(LAYOUT_SUFFIX)
CHECK_TIMEOUT := 300

# STAGE UNDER CHECK
# The netlist and the database default to the layout's routed design once it exists, else to its newest numbered stage. Either can be set on the command line.
stage_files = $(wildcard $(LAYOUT_DIR)/[3-9]_[0-9]_*.$(1))
latest_stage = $(or $(firstword $(wildcard $(LAYOUT_DIR)/final.$(1))),$(firstword $(filter %/$(lastword $(sort $(notdir $(call stage_files,$(1))))),$(call stage_files,$(1)))))
CHECK_NETLIST ?= $(call latest_stage,v)
CHECK_DB ?= $(call latest_stage,odb)

# SIMULATION MODELS
# The kit's cell and SRAM models are read where they lie.
PDK_ROOT ?= /opt/pdk
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach macro,256x48 512x64 256x64,$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES := $(PACKAGES) $(TB_DIR)/wfs_model_pkg.sv $(TB_DIR)/maltonic_wfs_tb.sv

# SHARED STEPS
# need FILE WHAT: a missing input fails the check
need = @test -n "$(1)" -a -f "$(1)" || { echo "$@: no $(2) at '$(1)'"; exit 1; }

# simulated NAME LOG: the run before it ended well and printed its own pass line
simulated = status=$$?; grep -v -i warning $(2) | tail -14; test $$status -eq 0 && grep -q '^$(1) PASS' $(2)

# refuse COMMAND LOG PATTERN: the command fails on a planted fault, and its log names that fault
define refuse
	@mkdir -p $(CHECKS_DIR)
	@if $(1); then echo "$@: the bad input passed"; exit 1; fi; \
	grep -m 3 -e '$(3)' $(2) || { echo "$@: failed, but not on the planted fault"; tail -8 $(2); exit 1; }; \
	echo "$@: refused as it should be"
endef

# edited CASE NETLIST: a copy of the netlist under check with the fault from tests/cases
edited = CHECK_SOURCE=$(CHECK_NETLIST) CHECK_CASE=tests/cases/$(1).tcl CHECK_OUTPUT=$(2) \
  $(call run_check_layout,checks/edit_netlist.tcl,$(2:.v=.log)) || { tail -8 $(2:.v=.log); exit 1; }

# CHAIN DESCRIPTION
# The hand-off description is traced again from the netlist under check every time, so that it always matches what check-scan simulates.
scan-chains:
	$(call need,$(CHECK_NETLIST),netlist)
	@mkdir -p $(CHECKS_DIR)
	CHECK_SOURCE=$(CHECK_NETLIST) CHAIN_OUTPUT=$(HANDOFF_DIR)/scan_chains.txt \
	  $(call run_check_layout,checks/scan_chains.tcl,$(CHECKS_DIR)/scan_chains.log) || { tail -12 $(CHECKS_DIR)/scan_chains.log; exit 1; }
	@grep -h -e '^chain' -e '^scan chains' $(CHECKS_DIR)/scan_chains.log

# SCAN SHIFT
CHECKS += check-scan
BAD_CHECKS += check-scan-bad
CHAIN_LENGTHS = $$(awk '/^chain/ {printf "+length%d=%d ", $$2, $$6}' $(HANDOFF_DIR)/scan_chains.txt)

check-scan: scan-chains
	$(call run_gate_simulation,scan_shift_tb,$(GATE_MODELS) $(CHECK_NETLIST) checks/scan_shift_tb.sv,$(CHAIN_LENGTHS),$(CHECKS_DIR)/scan.log,checks); \
	$(call simulated,SCAN,$(CHECKS_DIR)/scan.log)

# Chain 3 takes its data from scan_in[2].
check-scan-bad: scan-chains
	$(call edited,scan_crossed_inputs,$(CHECKS_DIR)/scan_bad.v)
	$(call refuse,$(call run_gate_simulation,scan_shift_tb,$(GATE_MODELS) $(CHECKS_DIR)/scan_bad.v checks/scan_shift_tb.sv,$(CHAIN_LENGTHS),$(CHECKS_DIR)/scan_bad_run.log,checks),$(CHECKS_DIR)/scan_bad_run.log,ERROR chain 3)

# RESET STATE
CHECKS += check-reset
BAD_CHECKS += check-reset-bad

check-reset:
	$(call need,$(CHECK_NETLIST),netlist)
	@mkdir -p $(CHECKS_DIR)
	$(call run_gate_simulation,reset_state_tb,$(GATE_MODELS) $(CHECK_NETLIST) checks/reset_state_tb.sv,,$(CHECKS_DIR)/reset.log,checks); \
	$(call simulated,RESET,$(CHECKS_DIR)/reset.log)

# pslverr comes from a register without reset.
check-reset-bad:
	$(call need,$(CHECK_NETLIST),netlist)
	@mkdir -p $(CHECKS_DIR)
	$(call edited,reset_unreset_output,$(CHECKS_DIR)/reset_bad.v)
	$(call refuse,$(call run_gate_simulation,reset_state_tb,$(GATE_MODELS) $(CHECKS_DIR)/reset_bad.v checks/reset_state_tb.sv,,$(CHECKS_DIR)/reset_bad_run.log,checks),$(CHECKS_DIR)/reset_bad_run.log,pslverr is)

# MEMORY BIST
CHECKS += check-bist
BAD_CHECKS += check-bist-bad
BIST_CYCLE_LIMIT := 6000

# The testbench's TAP run starts BIST three times, and each run must finish within the limit.
check-bist:
	$(call need,$(CHECK_NETLIST),netlist)
	@mkdir -p $(CHECKS_DIR)
	$(call run_gate_simulation,maltonic_wfs_tb,$(GATE_MODELS) $(CHECK_NETLIST) $(BENCH_FILES),+test=tap,$(CHECKS_DIR)/bist.log,$(TB_DIR)); \
	$(call simulated,BENCH,$(CHECKS_DIR)/bist.log)
	@cycles=$$(awk '$$1 == "FIGURE" && $$2 == "bist_cycles" {print $$3}' $(CHECKS_DIR)/bist.log); \
	test -n "$$cycles" -a "$$cycles" -lt $(BIST_CYCLE_LIMIT) || { echo "$@: bist_cycles '$$cycles', limit $(BIST_CYCLE_LIMIT)"; exit 1; }; \
	echo "$@: bist_cycles $$cycles of $(BIST_CYCLE_LIMIT) on $(CHECK_NETLIST)"

# A BIST data bit of one template bank is stuck at 0.
check-bist-bad:
	$(call need,$(CHECK_NETLIST),netlist)
	@mkdir -p $(CHECKS_DIR)
	$(call edited,bist_stuck_data,$(CHECKS_DIR)/bist_bad.v)
	$(call refuse,$(call run_gate_simulation,maltonic_wfs_tb,$(GATE_MODELS) $(CHECKS_DIR)/bist_bad.v $(BENCH_FILES),+test=tap,$(CHECKS_DIR)/bist_bad_run.log,$(TB_DIR)),$(CHECKS_DIR)/bist_bad_run.log,BIST_STATUS FAIL)

# DATABASE FIGURES
# Release 4.0's layout is held to the specification's 52%, the compact one to the 65.8% of its floorplan note.
UTILISATION_TARGET := $(if $(LAYOUT),65.8,52.0)
CHECKS += check-util check-skew check-holdbuf
BAD_CHECKS += check-util-bad check-skew-bad check-holdbuf-bad
CHECK_MODES := func mbist shift capture

# layout_check SCRIPT LOG [ENVIRONMENT]: one measuring script on the database under check
layout_check = $(3) CHECK_SOURCE=$(CHECK_DB) $(call run_check_layout,checks/$(1),$(2)); status=$$?; \
  grep -v -e '^read ' -e '^\[' -e '^generated-by' $(2); test $$status -eq 0

check-util:
	$(call need,$(CHECK_DB),database)
	@mkdir -p $(CHECKS_DIR)
	@$(call layout_check,utilisation.tcl,$(CHECKS_DIR)/util.log,CHECK_UTILISATION=$(UTILISATION_TARGET))

check-holdbuf:
	$(call need,$(CHECK_DB),database)
	@mkdir -p $(CHECKS_DIR)
	@$(call layout_check,hold_buffers.tcl,$(CHECKS_DIR)/holdbuf.log)

# The routed design is timed on sign-off's slow-corner extraction once sign-off has run on it.
CHECK_SPEF ?= $(if $(filter %/final.odb,$(CHECK_DB)),$(wildcard $(BUILD)/signoff/$(LEVEL)/parasitics/slow_1p08V_125C.spef))

check-skew:
	$(call need,$(CHECK_DB),database)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for mode in $(CHECK_MODES); do \
	  $(call layout_check,clock_skew.tcl,$(CHECKS_DIR)/skew_$$mode.log,CHECK_MODE=$$mode CHECK_SPEF=$(CHECK_SPEF)) || failed=1; \
	done; test $$failed -eq 0

# SRAM CLOCK LEAD
CHECKS += check-sram-lead
BAD_CHECKS += check-sram-lead-bad

check-sram-lead:
	$(call need,$(CHECK_DB),database)
	@mkdir -p $(CHECKS_DIR)
	@$(call layout_check,sram_lead.tcl,$(CHECKS_DIR)/sram_lead.log,CHECK_SPEF=$(CHECK_SPEF))

# One template bank is clocked from the clock port, ahead of the whole tree.
check-sram-lead-bad:
	$(call need,$(CHECK_DB),database)
	$(call refuse,CHECK_CASE=tests/cases/sram_lead_root.tcl CHECK_SOURCE=$(CHECK_DB) $(call run_check_layout,checks/sram_lead.tcl,$(CHECKS_DIR)/sram_lead_bad.log),$(CHECKS_DIR)/sram_lead_bad.log,g_bank.3.*over)

# The macros are removed, a clock tree is built with one flip-flop held back by two delay cells, and hold buffers are added beyond the limit.
check-util-bad:
	$(call need,$(CHECK_DB),database)
	$(call refuse,CHECK_UTILISATION=$(UTILISATION_TARGET) CHECK_CASE=tests/cases/util_no_macros.tcl CHECK_SOURCE=$(CHECK_DB) $(call run_check_layout,checks/utilisation.tcl,$(CHECKS_DIR)/util_bad.log),$(CHECKS_DIR)/util_bad.log,utilisation: FAIL)

check-skew-bad:
	$(call need,$(CHECK_DB),database)
	$(call refuse,CHECK_CASE=tests/cases/skew_late_register.tcl CHECK_MODE=func CHECK_SOURCE=$(CHECK_DB) $(call run_check_layout,checks/clock_skew.tcl,$(CHECKS_DIR)/skew_bad.log),$(CHECKS_DIR)/skew_bad.log,clk_core .* over)

check-holdbuf-bad:
	$(call need,$(CHECK_DB),database)
	$(call refuse,CHECK_CASE=tests/cases/holdbuf_delay_cells.tcl CHECK_SOURCE=$(CHECK_DB) $(call run_check_layout,checks/hold_buffers.tcl,$(CHECKS_DIR)/holdbuf_bad.log),$(CHECKS_DIR)/holdbuf_bad.log,hold buffers: FAIL)

# IR HAND-OFF
CHECKS += check-ir-handoff
BAD_CHECKS += check-ir-handoff-bad
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(LEVEL)/report.json

SIGNOFF_REPORT_130 ?= $(BUILD)/signoff/$(LEVEL)_130/report.json

# Each grade's drop is handed off, since the block's share of the chip's budget differs between them.
check-ir-handoff:
	tclsh checks/ir_handoff.tcl $(SIGNOFF_REPORT) $(HANDOFF_DIR)/ir_drop.txt signoff/$(LEVEL).limits.toml
	tclsh checks/ir_handoff.tcl $(SIGNOFF_REPORT_130) $(HANDOFF_DIR)/ir_drop_130.txt signoff/$(LEVEL)_130.limits.toml

check-ir-handoff-bad:
	$(call refuse,tclsh checks/ir_handoff.tcl tests/cases/ir_missing_figure.json $(CHECKS_DIR)/ir_drop_bad.txt signoff/$(TOP).limits.toml > $(CHECKS_DIR)/ir_bad.log 2>&1,$(CHECKS_DIR)/ir_bad.log,has no ir_drop)

# RECORD TAG
# The proof reads the RTL alone. The bad input hands the weight to the record stage 32 cycles late, so a record leaves after the next slot's sums.
CHECKS += check-record-tag
BAD_CHECKS += check-record-tag-bad

check-record-tag:
	timeout $(CHECK_TIMEOUT) checks/record_tag_proof.sh prove $(CHECKS_DIR)/record_tag

check-record-tag-bad:
	$(call refuse,timeout $(CHECK_TIMEOUT) checks/record_tag_proof.sh late $(CHECKS_DIR)/record_tag_late,$(CHECKS_DIR)/record_tag_late/proof.log,Assert failed in record_tag_proof: tag_as_sent)

# HAND-OFF VIEWS
# The hand-off folder is written again and read back in a fresh session, the GDS by KLayout and the rest by the layout tool, against the routed DEF and the floorplan's settings.
CHECKS += check-views
BAD_CHECKS += check-views-bad
views_inputs = HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DEF=$(FINAL).def CHECK_GDS_FACTS=$(CHECKS_DIR)/views_gds.txt CHECK_SCRATCH=$(CHECKS_DIR)

define read_gds_facts
	$(call need,$(HANDOFF_DIR)/$(TOP).gds,hand-off GDS)
	$(call need,$(FINAL).def,routed DEF)
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) checks/views_gds.py $(HANDOFF_DIR)/$(TOP).gds $(CHECKS_DIR)/views_gds.txt
endef

check-views: views
	$(read_gds_facts)
	$(views_inputs) $(call run_layout,checks/views.tcl,$(CHECKS_DIR)/views.log)
	@grep -v -e '^read ' -e '^\[' -e '^generated-by' $(CHECKS_DIR)/views.log

# pix_valid is moved to the south edge in a copy of the abstract.
check-views-bad: views
	$(read_gds_facts)
	$(call refuse,CHECK_CASE=tests/cases/views_pin_moved.tcl $(views_inputs) $(call layout_command,checks/views.tcl,$(CHECKS_DIR)/views_bad.log),$(CHECKS_DIR)/views_bad.log,pin pix_valid touches)

# ALL CHECKS
.PHONY: checks checks-bad scan-chains $(CHECKS) $(BAD_CHECKS)
checks: $(CHECKS)
checks-bad: $(BAD_CHECKS)
