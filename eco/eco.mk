# FUNCTIONAL ECO
# The committed sources stay as they are. The patches in eco/ are applied to a copy, which is synthesised on its own, and the ECO stage edits the routed database of this release to match.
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

.PHONY: eco-sources eco-synth eco eco-picture check-eco-diff check-eco-diff-bad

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

# EDIT LIST
$(ECO_DIR)/edits.sha: flow/eco_diff.py $(NETLIST) eco-synth FORCE
	$(call stamp,$(filter-out FORCE eco-synth,$^) $(ECO_SYNTH_DIR)/$(TOP).v)

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/edits.sha
	python3 flow/eco_diff.py $(firstword $(EQUIV_LIBS)) $(NETLIST) $(ECO_SYNTH_DIR)/$(TOP).v $@


# ECO STAGE
# The stage starts from a copy of the routed database and writes the routed result under the name that the final stage reads.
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

eco-picture:
	$(eco_tree) picture

# REGISTER FINDER
# The finder must report no change between a netlist and itself, and must report the register behind a NAND that the bad case turns into a NOR.
CHECKS += check-eco-diff
BAD_CHECKS += check-eco-diff-bad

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
endif
