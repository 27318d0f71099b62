# RELEASE 2.1 METAL-ONLY ECO
# Release 2.0's sources stay as they are. The patches in eco/ are applied to a copy, which is synthesised on its own for sign-off's equivalence check, and the ECO stage rewires release 2.0's spare cells on its routed database as eco/spare_edits.txt lists.
ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_PACKAGES := $(subst rtl/,$(ECO_SOURCES)/rtl/,$(PACKAGES))
ECO_RTL_FILES := $(subst rtl/,$(ECO_SOURCES)/rtl/,$(RTL_FILES))

# The ECO's own tree under build/eco takes every target that reads a routed database (views, own checks) with its own sources.
eco_tree = $(MAKE) BUILD=$(ECO_DIR) ECO_TREE=1 RTL_DIR=$(ECO_SOURCES)/rtl TB_DIR=$(ECO_SOURCES)/tb RTL_FILES="$(ECO_RTL_FILES)"

ifndef ECO_TREE

.PHONY: eco-sources eco-synth eco eco-signoff eco-checks eco-picture

# PATCHED SOURCES
# The copy is made again from the committed sources every time, and a file is replaced only when its content changes, so that the synthesis stamp sees real changes alone.
eco-sources:
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_DIR)/patched && mkdir -p $(ECO_DIR)/patched
	@cp -r rtl tb $(ECO_DIR)/patched/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_DIR)/patched < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO_SOURCES)
	@rsync -rc --delete $(ECO_DIR)/patched/ $(ECO_SOURCES)/
	@echo "eco-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCES)"

eco-synth: eco-sources
	$(eco_tree) synth

# ECO STAGE
# The stage starts from a copy of release 2.0's routed database. The connections change there; a scratch design that holds every other wire as special wiring routes the changed nets on Metal1 to Metal3; their wires are spliced back, and the result takes the name that the final stage reads.
ECO_EDITS := eco/spare_edits.txt
eco_layout = LAYOUT_DIR=$(ECO_LAYOUT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) ECO_EDITS=$(ECO_EDITS) $(call run_layout,$(1),$(2))

$(ECO_LAYOUT_DIR)/eco_start.odb: $(FINAL).odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_LAYOUT_DIR)/eco_connected.sha: flow/eco_connect.tcl $(FLOW_COMMON) $(ECO_EDITS) $(ECO_LAYOUT_DIR)/eco_start.odb FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_LAYOUT_DIR)/eco_connected.odb: $(ECO_LAYOUT_DIR)/eco_connected.sha
	$(call eco_layout,flow/eco_connect.tcl,$(ECO_LAYOUT_DIR)/eco_connect.log)
	@grep '^eco connect: [0-9]' $(ECO_LAYOUT_DIR)/eco_connect.log

$(ECO_LAYOUT_DIR)/eco_scratch.sha: flow/eco_route.tcl flow/settings.tcl $(ECO_LAYOUT_DIR)/eco_connected.odb FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_LAYOUT_DIR)/eco_scratch.def: $(ECO_LAYOUT_DIR)/eco_scratch.sha
	$(call eco_layout,flow/eco_route.tcl,$(ECO_LAYOUT_DIR)/eco_route.log)

$(ECO_LAYOUT_DIR)/5_2_route.sha: flow/eco_splice.tcl $(FLOW_COMMON) $(ECO_LAYOUT_DIR)/eco_scratch.def FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_LAYOUT_DIR)/5_2_route.odb: $(ECO_LAYOUT_DIR)/5_2_route.sha
	$(call eco_layout,flow/eco_splice.tcl,$(ECO_LAYOUT_DIR)/eco_splice.log)
	@cat $(ECO_LAYOUT_DIR)/reports/eco_summary.txt

$(ECO_LAYOUT_DIR)/final.sha: flow/final.tcl $(FLOW_COMMON) $(ECO_LAYOUT_DIR)/5_2_route.odb $(SDC_FILES) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/final.sha
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) $(call run_layout,flow/final.tcl,$(ECO_LAYOUT_DIR)/final.log)

$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v: $(ECO_LAYOUT_DIR)/final.odb ;

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def flow/stream_gds.py
	$(call run_stream,flow/stream_gds.py,$<,$@,$(ECO_LAYOUT_DIR)/final_gds.log)

eco: eco-synth $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds

# The layout picture of release 2.1.
eco-picture:
	$(eco_tree) picture

# ECO SIGN-OFF
# Sign-off on the ECO's configuration, then the project's own checks on the ECO's netlist and database in its own tree, the comparison of its views with the flat block and of its abstract with release 2.0's, and the bench runs that release 2.0 must fail.
eco-signoff:
	status=0; \
	signoff run signoff/$(TOP)-eco.toml -D build=$(BUILD) -j $(THREADS) --out $(ECO_DIR)/signoff/$(TOP) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

eco-checks: eco-bench-old eco-gate-old eco-gate
	$(if $(OWN_CHECKS),$(eco_tree) -k $(OWN_CHECKS) views-compare)
	$(eco_tree) lef-compare REFERENCE_LEF=$(abspath $(HANDOFF_DIR))/$(TOP).lef

endif

# ECO TESTBENCH
# Every run of the ECO's design description takes the stuck-bit template bank model, as sign-off's ECO configuration does. It behaves as the kit's model unless +stuck_bank names a bank.
ifndef ECO_TREE

ECO_FAULT_MODEL := tests/cases/stuck_bit_sram_512x64.sv
ECO_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("eco/design.json"))["bench"]["plusargs"]))' 2>/dev/null)
ECO_NEW_RUNS := $(filter +test=scan_%,$(ECO_BENCH_RUNS))
ECO_OLD_SOURCES := $(ECO_DIR)/release_2.0
ECO_OLD_NETLIST ?= $(FINAL).v
ECO_NETLIST ?= $(ECO_LAYOUT_DIR)/final.v

# Checks that release 2.0 must fail, by the text of their error lines: the IDCODE version, DONE after
# scan_en with scan_mode set, DONE after a scan test, and a request pending across a scan test.
ECO_OLD_CHECKS := "IDCODE reads" "after scan_en 1 with scan_mode 1" "after a scan test with DONE set" \
  "after a scan test with a run pending" "once that run would have ended"

# eco_bench SOURCES SIM_DIR TARGETS RUNS
eco_bench = $(MAKE) --no-print-directory -f tools/sim.mk $(3) SOURCE_ROOT=$(1) SIM_DIR=$(2) \
  RUNS= STUCK_RUNS="$(4)"

# eco_gate_runs NETLIST FOLDER: the new runs on a netlist, one log each
ECO_GATE_FILES = $(filter-out %512x64_c2_bm_bist.v,$(GATE_MODELS)) $(ECO_FAULT_MODEL) $(ECO_PACKAGES) \
  $(ECO_SOURCES)/tb/wfs_model_pkg.sv $(ECO_SOURCES)/tb/maltonic_wfs_tb.sv
eco_gate_runs = rm -rf $(2) && mkdir -p $(2) && for entry in $(ECO_NEW_RUNS); do \
  args=$$(echo $$entry | tr , ' '); name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); \
  start=$$(date +%s.%N); \
  $(call run_gate_simulation,maltonic_wfs_tb,$(ECO_GATE_FILES) $(1),$$args,$(2)/$$name.log,$(ECO_SOURCES)/tb); \
  printf "%s took %.1f s on %s\n" $$name $$(echo "$$(date +%s.%N) - $$start" | bc) $(1); \
  done

# eco_passed LOGS: the last bench line of every log is BENCH PASS
define eco_passed
	@failed=0; for log in $(1); do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-40s %s\n' "$$(basename $$log .log)" "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
endef

# eco_refused WHAT LOGS: every log ends in BENCH FAIL, and each listed check failed in one of them
define eco_refused
	@for log in $(2); do \
	  grep -q '^BENCH FAIL' $$log || { echo "$@: $$(basename $$log .log) did not fail on $(1)"; exit 1; }; \
	done
	@for check in $(ECO_OLD_CHECKS); do \
	  grep -h -m 1 "^ERROR.*$$check" $(2) | head -1 | grep . || { echo "$@: no run failed \"$$check\" on $(1)"; exit 1; }; \
	done
	@echo "$@: $(1) fails every listed check, as it should"
endef

.PHONY: eco-bench eco-bench-old eco-gate eco-gate-old

# RTL
eco-bench: eco-sources
	@$(call eco_bench,$(ECO_SOURCES),$(ECO_DIR)/sim,bench-runs,$(ECO_BENCH_RUNS))
	@$(call eco_bench,$(ECO_SOURCES),$(ECO_DIR)/sim,bench-runs-verilator,$(ECO_BENCH_RUNS))

# Release 2.0's RTL with only the testbench patch, in both simulators.
eco-bench-old:
	@rm -rf $(ECO_OLD_SOURCES) && mkdir -p $(ECO_OLD_SOURCES)
	@cp -r rtl tb $(ECO_OLD_SOURCES)/
	@patch -s -p1 -d $(ECO_OLD_SOURCES) < eco/tb.patch || { echo "$@: eco/tb.patch does not apply"; exit 1; }
	@if $(call eco_bench,$(ECO_OLD_SOURCES),$(ECO_DIR)/sim_old,bench-runs,$(ECO_NEW_RUNS)); then \
	  echo "$@: release 2.0 passed the new runs"; exit 1; fi
	@if $(call eco_bench,$(ECO_OLD_SOURCES),$(ECO_DIR)/sim_old,bench-runs-verilator,$(ECO_NEW_RUNS)); then \
	  echo "$@: release 2.0 passed the new runs in two-state simulation"; exit 1; fi
	$(call eco_refused,release 2.0,$(ECO_DIR)/sim_old/runs/*.log $(ECO_DIR)/sim_old/verilator_runs/*.log)

# FINAL NETLISTS
# The release 2.0 netlist is read where make route left it, and can be named with ECO_OLD_NETLIST.
eco-gate: eco-sources
	$(call need,$(ECO_NETLIST),ECO netlist)
	@$(call eco_gate_runs,$(ECO_NETLIST),$(ECO_DIR)/gate)
	$(call eco_passed,$(ECO_DIR)/gate/*.log)

eco-gate-old: eco-sources
	$(call need,$(ECO_OLD_NETLIST),release 2.0 netlist)
	@$(call eco_gate_runs,$(ECO_OLD_NETLIST),$(ECO_DIR)/gate_old)
	$(call eco_refused,release 2.0's netlist,$(ECO_DIR)/gate_old/*.log)

endif
