# RELEASE 1.1 ECO
# Release 1.0's sources stay as they are. The patches in eco/ are applied to a copy, which is synthesised on its own, and the ECO stage edits release 1.0's routed database to match.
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

.PHONY: eco-sources eco-synth eco eco-signoff eco-checks eco-picture check-eco-diff check-eco-diff-bad

# PATCHED SOURCES
# The copy is made again from the committed sources every time, and a file is replaced only when its content changes, so that the synthesis stamp sees real changes alone.
eco-sources:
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

# EDIT LIST
$(ECO_DIR)/edits.sha: flow/eco_diff.py $(NETLIST) eco-synth FORCE
	$(call stamp,$(filter-out FORCE eco-synth,$^) $(ECO_SYNTH_DIR)/$(TOP).v)

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/edits.sha
	python3 flow/eco_diff.py $(firstword $(EQUIV_LIBS)) $(NETLIST) $(ECO_SYNTH_DIR)/$(TOP).v $@


# ECO STAGE
# The stage starts from a copy of release 1.0's routed database and writes the routed result under the name that the final stage reads.
$(ECO_LAYOUT_DIR)/eco_start.odb: $(FINAL).odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_LAYOUT_DIR)/5_2_route.sha: flow/eco.tcl $(FLOW_COMMON) $(ECO_DIR)/edits.tcl $(ECO_LAYOUT_DIR)/eco_start.odb FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_LAYOUT_DIR)/5_2_route.odb: $(ECO_LAYOUT_DIR)/5_2_route.sha
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) ECO_EDITS=$(ECO_DIR)/edits.tcl \
	  $(call run_layout,flow/eco.tcl,$(ECO_LAYOUT_DIR)/eco.log)
	@cat $(ECO_LAYOUT_DIR)/reports/eco_summary.txt

$(ECO_LAYOUT_DIR)/final.sha: flow/final.tcl $(FLOW_COMMON) $(ECO_LAYOUT_DIR)/5_2_route.odb $(SDC_FILES) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/final.sha
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) $(call run_layout,flow/final.tcl,$(ECO_LAYOUT_DIR)/final.log)

$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v: $(ECO_LAYOUT_DIR)/final.odb ;

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def flow/stream_gds.py
	$(call run_stream,flow/stream_gds.py,$<,$@,$(ECO_LAYOUT_DIR)/final_gds.log)

eco: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds

# The layout picture of release 1.1.
eco-picture:
	$(eco_tree) picture

# REGISTER FINDER
# The finder must report no change between a netlist and itself, and must report the register behind a NAND that the bad case turns into a NOR.
check-eco-diff: $(NETLIST)
	@mkdir -p $(ECO_DIR)/checks
	python3 flow/eco_diff.py $(firstword $(EQUIV_LIBS)) $(NETLIST) $(NETLIST) $(ECO_DIR)/checks/edits_same.tcl > $(ECO_DIR)/checks/eco_diff.log
	@cat $(ECO_DIR)/checks/eco_diff.log; grep -q '^eco diff: 0 register inputs changed' $(ECO_DIR)/checks/eco_diff.log

check-eco-diff-bad: $(NETLIST)
	@mkdir -p $(ECO_DIR)/checks
	python3 tests/cases/eco_swapped_gate.py $(NETLIST) $(ECO_DIR)/checks/swapped.v
	python3 flow/eco_diff.py $(firstword $(EQUIV_LIBS)) $(NETLIST) $(ECO_DIR)/checks/swapped.v $(ECO_DIR)/checks/edits_swapped.tcl > $(ECO_DIR)/checks/eco_diff_bad.log
	@cat $(ECO_DIR)/checks/eco_diff_bad.log; grep -q '^eco diff: [1-9]' $(ECO_DIR)/checks/eco_diff_bad.log \
	  || { echo "$@: the swapped gate was not found"; exit 1; }; echo "$@: refused as it should be"

# ECO SIGN-OFF
# Sign-off on the ECO's configuration, then the project's own checks on the ECO's netlist and database in its own tree.
eco-signoff:
	status=0; \
	signoff run signoff/$(TOP)-eco.toml -D build=$(BUILD) -j $(THREADS) --out $(ECO_DIR)/signoff/$(TOP) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

# The own checks on the ECO's netlist and database, the comparison of its views with the flat block, and the register finder's checks.
eco-checks: check-eco-diff check-eco-diff-bad
	$(if $(OWN_CHECKS),$(eco_tree) -k $(OWN_CHECKS) views-compare)

# ECO TESTBENCH
# bist_status runs in the sign-off bench as well. bist_stuck needs the stuck-bit model in template bank 2, which the sign-off bench cannot take, so it runs only here.
ECO_BENCH_RUNS := +test=bist_status,+seed=9
ECO_STUCK_RUNS := +test=bist_stuck,+seed=10,+stuck_bank=2
ECO_OLD_SOURCES := $(ECO_DIR)/release_1.0
eco_bench = $(MAKE) --no-print-directory -f tools/sim.mk $(3) SOURCE_ROOT=$(1) SIM_DIR=$(2) \
  RUNS="$(ECO_BENCH_RUNS)" STUCK_RUNS="$(ECO_STUCK_RUNS)"

# Checks that release 1.0 must fail: the status after a core reset that follows a failing run, and after resets near DONE.
ECO_OLD_FAILURES := "following a failing run" "following a run with a stuck bit" "from the first cycle after DONE" \
  "after the TAP took done"

.PHONY: eco-bench eco-bench-old

eco-bench: eco-sources
	@$(call eco_bench,$(ECO_SOURCES),$(ECO_DIR)/sim,bench-runs)
	@$(call eco_bench,$(ECO_SOURCES),$(ECO_DIR)/sim,bench-runs-verilator)

# Release 1.0's RTL with only the testbench patch must fail every run, each on a BIST_STATUS check, and every check listed above in some run.
eco-bench-old:
	@rm -rf $(ECO_OLD_SOURCES) && mkdir -p $(ECO_OLD_SOURCES)
	@cp -r rtl tb $(ECO_OLD_SOURCES)/
	@patch -s -p1 -d $(ECO_OLD_SOURCES) < eco/tb.patch || { echo "eco-bench-old: eco/tb.patch does not apply"; exit 1; }
	@if $(call eco_bench,$(ECO_OLD_SOURCES),$(ECO_DIR)/sim_old,bench-runs); then echo "eco-bench-old: release 1.0 passed the new checks"; exit 1; fi
	@for log in $(ECO_DIR)/sim_old/runs/*.log; do \
	  run=$$(basename $$log .log); \
	  grep -q '^BENCH FAIL' $$log || { echo "eco-bench-old: $$run did not fail on release 1.0"; exit 1; }; \
	  grep '^ERROR.*BIST_STATUS' $$log | sed "s/^/$$run: /" | grep . || { echo "eco-bench-old: $$run failed, but not on a BIST_STATUS check"; exit 1; }; \
	done
	@for check in $(ECO_OLD_FAILURES); do \
	  grep -q "^ERROR.*BIST_STATUS.*$$check" $(ECO_DIR)/sim_old/runs/*.log || { echo "eco-bench-old: no run failed \"$$check\" on release 1.0"; exit 1; }; \
	done
	@echo "eco-bench-old: release 1.0 fails the new checks, as it should"
endif
