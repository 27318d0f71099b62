# METAL-ONLY ECO
# The machinery for a metal-only ECO on the released routed database. A fix brings its RTL and testbench patches in eco/*.patch, its connections in eco/spare_edits.txt, its design description in eco/design.json and its sign-off configuration in signoff/maltonic_wfs-eco.toml; release 3.0 has none of them yet. The committed sources stay as they are: the patches are applied to a copy, which is synthesised on its own for sign-off's equivalence check, and the ECO stage rewires the released spare cells on the routed database as the list says. Release 2.1 was built this way on release 2.0 (its commit in the README).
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
# The stage starts from a copy of the released routed database. The connections change there; a scratch design that holds every other wire as special wiring routes the changed nets on Metal1 to Metal3; their wires are spliced back, and the result takes the name that the final stage reads.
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

# The layout picture of the ECO's database.
eco-picture:
	$(eco_tree) picture

# ECO SIGN-OFF
# Sign-off on the ECO's configuration, then the project's own checks on the ECO's netlist and database in its own tree, and the comparison of its views with the flat block and of its abstract with the released one.
eco-signoff:
	status=0; \
	signoff run signoff/$(TOP)-eco.toml -D build=$(BUILD) -j $(THREADS) --out $(ECO_DIR)/signoff/$(TOP) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

eco-checks:
	$(if $(OWN_CHECKS),$(eco_tree) -k $(OWN_CHECKS) views-compare)
	$(eco_tree) lef-compare REFERENCE_LEF=$(abspath $(HANDOFF_DIR))/$(TOP).lef

endif
