include tools/tools.mk

TOP := maltonic_wfs
OFFSETS ?= 9
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth

# LAYOUTS
# Release 4.0's layout is the default. LAYOUT=compact builds the compact derivative from the same netlist, in folders of its own and with the settings of flow/settings_compact.tcl on top of flow/settings.tcl.
LAYOUT ?=
ifneq ($(filter-out compact,$(LAYOUT)),)
$(error unknown layout '$(LAYOUT)', give LAYOUT=compact or none)
endif
LAYOUT_SUFFIX := $(if $(LAYOUT),_$(LAYOUT))
LEVEL := $(TOP)$(LAYOUT_SUFFIX)
LAYOUT_DIR := $(BUILD)/layout$(LAYOUT_SUFFIX)
EQUIV_DIR := $(BUILD)/equiv$(LAYOUT_SUFFIX)
export LAYOUT
CHECKED := $(LAYOUT_DIR)/3_4_placed
MODES := func mbist shift capture

RTL_DIR ?= rtl
TB_DIR ?= tb
PACKAGES := $(RTL_DIR)/wfs_pkg.sv $(filter-out $(RTL_DIR)/wfs_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*_pkg.sv)))
RTL_FILES ?= $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(if $(LAYOUT),flow/settings_$(LAYOUT).tcl)
NETLIST := $(SYNTH_DIR)/$(TOP).v

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
# The Python that has the klayout module
PYTHON_EXE ?= /opt/eda/bin/python3
export PYTHON_EXE
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
EQUIV_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,256x48 512x64 256x64,$(PLATFORM)/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

export SYNTH_DIR LAYOUT_DIR OFFSETS RTL_FILES

FINAL := $(LAYOUT_DIR)/final
HANDOFF_DIR := $(BUILD)/handoff$(LAYOUT_SUFFIX)
CORNERS := slow typ fast
OWN_CHECKS ?= $(CHECKS) $(BAD_CHECKS)
SIGNOFF_FLAGS ?=

.PHONY: grade-timing pin-record synth floorplan place cts route views views-compare picture power-sources ci-flow check-floorplan check-floorplan-bad equiv early ci tools-present signoff signoff-bist bench-stuck clean-layout FORCE

synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/2_5_grid.odb
place: $(LAYOUT_DIR)/reports/3_5_timing_summary.txt
cts: $(LAYOUT_DIR)/4_2_repaired.odb
route: $(FINAL).def $(FINAL).gds
ci-flow: $(CHECKED).checked
ci:
	bash checks/ci.sh

tools-present:
	@missing=0; for tool in signoff $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; exit $$missing

# CONTENT STAMPS
# A stage's stamp holds the hashes of its inputs and is rewritten only when they change, so a stage restarts on a changed input and never on a touched one.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(call stamp,$(filter-out FORCE,$^),OFFSETS=$(OFFSETS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(SYNTH_DIR)/synth.log)
	@cat $(SYNTH_DIR)/synth_summary.txt

# LAYOUT STAGES
# stage NAME SCRIPT INPUTS
define stage
$(LAYOUT_DIR)/$(1).sha: flow/$(2).tcl $(FLOW_COMMON) $(3) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha
	$$(call run_layout,flow/$(2).tcl,$(LAYOUT_DIR)/$(1).log)
endef

# A tree that the ECO stage made (ECO_TREE set) has its routed database already, and no earlier stage.
ifndef ECO_TREE
$(eval $(call stage,2_1_floorplan,floorplan,$(NETLIST) $(SDC_FILES)))
$(eval $(call stage,2_2_macros,macros,$(LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pins,pins,$(LAYOUT_DIR)/2_2_macros.odb flow/pin_places$(LAYOUT_SUFFIX).tcl))
$(eval $(call stage,2_4_scan_swap,scan_swap,$(LAYOUT_DIR)/2_3_pins.odb))
$(eval $(call stage,2_5_grid,grid,$(LAYOUT_DIR)/2_4_scan_swap.odb))
$(eval $(call stage,3_1_global,global_place,$(LAYOUT_DIR)/2_5_grid.odb))
$(eval $(call stage,3_2_spares,spares,$(LAYOUT_DIR)/3_1_global.odb))
$(eval $(call stage,3_3_stitched,scan_stitch,$(LAYOUT_DIR)/3_2_spares.odb))
$(eval $(call stage,3_4_placed,detail_place,$(LAYOUT_DIR)/3_3_stitched.odb))

$(eval $(call stage,4_1_cts,clock_tree,$(LAYOUT_DIR)/3_4_placed.odb flow/sram_lead.tcl $(SDC_FILES)))
$(eval $(call stage,4_2_repaired,cts_repair,$(LAYOUT_DIR)/4_1_cts.odb $(SDC_FILES)))
$(eval $(call stage,5_1_grt,global_route,$(LAYOUT_DIR)/4_2_repaired.odb flow/constant_nets.tcl $(SDC_FILES)))
$(eval $(call stage,5_2_route,detail_route,$(LAYOUT_DIR)/5_1_grt.odb $(SDC_FILES)))
endif
$(eval $(call stage,final,final,$(LAYOUT_DIR)/5_2_route.odb $(SDC_FILES)))

# The final stage writes its DEF, netlist and parasitics beside its database.
$(FINAL).def $(FINAL).v: $(FINAL).odb ;

$(FINAL).gds: $(FINAL).def flow/stream_gds.py
	$(call run_stream,flow/stream_gds.py,$<,$@,$(FINAL)_gds.log)

# PIN RECORD
# A new outline's pin places are found by query from its core and macro places and recorded, and its pin stage sources the record from then on. Release 4.0's record is fixed.
pin-record: $(LAYOUT_DIR)/2_2_macros.odb flow/pin_query.tcl
	@test -n "$(LAYOUT)" || { echo "$@: release 4.0's pin places are fixed, give LAYOUT=compact"; exit 1; }
	PIN_RECORD=flow/pin_places$(LAYOUT_SUFFIX).tcl $(call run_layout,flow/pin_query.tcl,$(LAYOUT_DIR)/pin_query.log)
	@grep '^pin query' $(LAYOUT_DIR)/pin_query.log

# TIMING AFTER PLACEMENT
$(LAYOUT_DIR)/3_5_timing.sha: flow/timing.tcl flow/constant_nets.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/3_4_placed.odb $(SDC_FILES) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/reports/3_5_timing_summary.txt: $(LAYOUT_DIR)/3_5_timing.sha
	$(call run_layout,flow/timing.tcl,$(LAYOUT_DIR)/3_5_timing.log)
	@cat $@

# FLOW TIMING AT BOTH GRADES
# The final database timed on the flow's parasitics under the functional constraints of 115 MHz and 130 MHz, for comparison with sign-off's slack at each grade.
grade-timing: $(FINAL).odb
	$(call run_layout,flow/grade_timing.tcl,$(LAYOUT_DIR)/grade_timing.log)
	@cat $(LAYOUT_DIR)/reports/final_grades.txt

# CHECKS
# The constraint check holds the legalised database to each mode's constraints, and the floorplan check holds it and the settings to the floorplan and scan rules.
$(CHECKED).checked: $(CHECKED).odb flow/check_constraints.tcl flow/check_floorplan.tcl $(SDC_FILES)
	@for mode in $(MODES); do \
	  CHECK_MODE=$$mode CHECK_STAGE=$(notdir $(CHECKED)) $(call run_layout,flow/check_constraints.tcl,$(LAYOUT_DIR)/check_$$mode.log); \
	  tail -1 $(LAYOUT_DIR)/check_$$mode.log; \
	done
	CHECK_STAGE=$(notdir $(CHECKED)) $(call run_layout,flow/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan.log)
	@tail -3 $(LAYOUT_DIR)/check_floorplan.log
	@touch $@

check-floorplan: $(CHECKED).odb
	CHECK_STAGE=$(notdir $(CHECKED)) $(call run_layout,flow/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan.log)
	@tail -3 $(LAYOUT_DIR)/check_floorplan.log

# The checker must refuse each case in tests/cases: settings that raise the top routing layer, and a die that is not 3:2.
FLOORPLAN_BAD_CASES := floorplan_top_layer:routing.layers floorplan_die_margins:outline:.die

check-floorplan-bad: $(CHECKED).odb
	@for entry in $(FLOORPLAN_BAD_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; log=$(LAYOUT_DIR)/check_$$case.log; \
	  if CHECK_STAGE=$(notdir $(CHECKED)) CHECK_CASE=tests/cases/$$case.tcl \
	      $(call layout_command,flow/check_floorplan.tcl,$$log); then \
	    echo "check-floorplan-bad: the checker passed $$case"; exit 1; \
	  fi; \
	  grep -e "FAIL.*$$expected" $$log || { echo "check-floorplan-bad: $$case failed, but not on the planted fault"; tail -5 $$log; exit 1; }; \
	  echo "check-floorplan-bad: $$case refused as it should be"; \
	done

# EQUIVALENCE
# The last netlist of the CI flow is proved equal to the RTL with scan_en held low.
equiv: $(CHECKED).odb
	$(call run_equivalence,$(EQUIV_DIR),$(CHECKED).v,$(EQUIV_DIR).log)

# EARLY SIGN-OFF
# Sign-off's constraint checks run on the placed DEF in every mode and corner, at each grade.
early: $(CHECKED).odb $(BUILD)/design_130.json
	status=0; \
	for config in $(GRADES); do \
	  signoff run signoff/$$config.toml -D build=$(BUILD) --early $(CHECKED).def --out $(BUILD)/signoff/early_$$config || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# The abstract and the constraints come first, since each timing view is written from a mode's constraints in a session that has only one corner's libraries. The func view serves mbist as well, and shift and capture get views of their own. The chain description and the IR result are written by their own checks.
VIEW_MODES := func shift capture
VIEW_FILES := $(foreach corner,$(CORNERS),$(TOP)_$(corner).lib $(foreach mode,$(filter-out func,$(VIEW_MODES)),$(TOP)_$(mode)_$(corner).lib))
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(TOP).v scan_chains.txt ir_drop.txt $(VIEW_FILES) \
  $(foreach corner,$(CORNERS),$(TOP)_$(corner).spef) $(foreach mode,$(MODES) func_130 mbist_130,$(TOP)_$(mode).sdc) ir_drop_130.txt

# The flow's own layout is brought up to date first. A database in another folder, such as an ECO's, is taken as it stands, because no stage here built it, and it must hold its DEF, GDS, netlist and parasitics beside it.
VIEW_SOURCES := $(FINAL).odb $(FINAL).def $(FINAL).gds $(FINAL).v $(foreach corner,$(CORNERS),$(FINAL)_$(corner).spef)
view_session = VIEW_DATABASE=$(FINAL) HANDOFF_DIR=$(HANDOFF_DIR) $(call run_layout,$(1),$(2))

views: CHECK_NETLIST = $(FINAL).v
views: $(if $(filter $(BUILD)/layout$(LAYOUT_SUFFIX),$(LAYOUT_DIR)),$(FINAL).gds $(FINAL).v) scan-chains check-ir-handoff
	@for file in $(VIEW_SOURCES); do test -s $$file || { echo "views: no $$file"; exit 1; }; done
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL).gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(FINAL).v $(HANDOFF_DIR)/$(TOP).v
	$(call view_session,flow/handoff.tcl,$(LAYOUT_DIR)/handoff.log)
	for corner in $(CORNERS); do \
	  cp $(FINAL)_$$corner.spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; \
	  for mode in $(VIEW_MODES); do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(call view_session,flow/views.tcl,$(LAYOUT_DIR)/views_$${mode}_$$corner.log); \
	  done; \
	done
	@missing=0; for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "views: no $$file in $(HANDOFF_DIR)"; missing=1; }; \
	done; test $$missing -eq 0
	@ls $(HANDOFF_DIR)

# TIMING VIEWS AGAINST THE FLAT BLOCK
# At each corner and in each mode that has a view, the routed block and a wrapper around the view are timed under the same constraints, and every port's setup, hold and clock to output must agree within the tolerance.
VIEW_TOLERANCE := 0.05

views-compare: views
	for corner in $(CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    for side in flat model; do \
	      COMPARE_SIDE=$$side VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	        $(call view_session,flow/views_compare.tcl,$(LAYOUT_DIR)/views_compare_$${side}_$${mode}_$$corner.log); \
	    done; \
	  done; \
	done
	@tclsh flow/views_table.tcl $(LAYOUT_DIR) $(VIEW_TOLERANCE) "$(VIEW_MODES)" "$(CORNERS)" > $(LAYOUT_DIR)/views_compare.txt; \
	status=$$?; cat $(LAYOUT_DIR)/views_compare.txt; exit $$status

# SUPPLY FEED POINTS
# Prints sign-off's power sources for the routed outline.
power-sources: $(FINAL).odb
	$(call run_layout,flow/power_sources.tcl,$(LAYOUT_DIR)/power_sources.log)
	@grep '^sources' $(LAYOUT_DIR)/power_sources.log

# LAYOUT PICTURE
picture: $(FINAL).def flow/picture.tcl
	$(call run_picture,flow/picture.tcl,$(FINAL).def,$(LAYOUT_DIR)/layout.png,$(LAYOUT_DIR)/picture.log)
	cp $(LAYOUT_DIR)/layout.png doc/layout$(LAYOUT_SUFFIX).png

# THE 130 MHZ GRADE'S DESIGN DESCRIPTION
# It is design.json with the core clock at the 130 MHz grade's period, so that sign-off's bench, gate-level runs and power workload run at that grade. It is written into the build folder, never committed.
GRADE_130_PERIOD := 7.692
$(BUILD)/design_130.json: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  [c.update(period_ns=$(GRADE_130_PERIOD), target_ns=$(GRADE_130_PERIOD)) for c in d["clocks"] if c["port"] == "clk_core"]; \
	  json.dump(d, open("$@", "w"), indent=2)'

# SIGN-OFF
# A clean build of both layouts from one synthesized netlist, release 4.0's and the compact one, then the sign-off command under each layout's two grades, the 115 MHz grade first, and the project's own checks on each layout. Every part runs, and the target fails if any of them failed.
GRADES := $(LEVEL) $(LEVEL)_130
LEVELS := $(TOP) $(TOP)_compact
CONFIGS := $(foreach level,$(LEVELS),$(level) $(level)_130)

# Sign-off's jobs may be more than the layout's pinned threads, since its results do not depend on them.
SIGNOFF_JOBS ?= $(THREADS)

signoff:
	rm -rf $(SYNTH_DIR) $(foreach suffix,layout handoff checks,$(BUILD)/$(suffix) $(BUILD)/$(suffix)_compact) $(BUILD)/design_130.json
	$(MAKE) route $(BUILD)/design_130.json LAYOUT=
	$(MAKE) route LAYOUT=compact
	status=0; \
	for config in $(CONFIGS); do \
	  signoff run signoff/$$config.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$config $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(if $(OWN_CHECKS),$(MAKE) -k $(OWN_CHECKS) LAYOUT= || status=1; $(MAKE) -k $(OWN_CHECKS) LAYOUT=compact || status=1;) \
	exit $$status

# Power and supply drop under memory BIST at each grade, on the routed layouts that make signoff left.
signoff-bist: $(BUILD)/design_130.json
	status=0; \
	for config in $(CONFIGS); do \
	  signoff run signoff/$${config}_bist.toml --only power,ir -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$${config}_bist || status=1; \
	done; \
	exit $$status

# BIST WITH A STUCK BIT
# The bist_stuck run needs the stuck-bit model in template bank 2, which the sign-off bench cannot take, so it runs only here: memory 5 must fail, keep its result across a core reset, and fail again in a second run.
bench-stuck:
	@$(MAKE) --no-print-directory -f tools/sim.mk bench-runs bench-runs-verilator SIM_DIR=$(BUILD)/sim_stuck \
	  STUCK_RUNS=+test=bist_stuck,+seed=10,+stuck_bank=2

clean-layout:
	rm -rf $(LAYOUT_DIR)

FORCE:
-include checks/checks.mk
-include checks/spares.mk
-include checks/template_readback.mk
-include checks/power.mk
include checks/lef.mk
include eco/eco.mk
