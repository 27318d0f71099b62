THREADS := 4

# Commands that the make files and sign-off call
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck klayout openroad verilator
comma := ,
space := $(subst ,, )

# SYNTHESIS
# run_synthesis LOG
run_synthesis = gatesyn tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# PLACE AND ROUTE
# layout_command SCRIPT LOG, for a caller that judges the exit status itself
layout_command = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
# run_layout SCRIPT LOG
run_layout = $(call layout_command,$(1),$(2)) || { tail -20 $(2); exit 1; }

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs one level down.
# Registers are compared in mode settled: synthesis drops unread bits and the layout adds lockup latches, neither of which pairs one to one.
# run_equivalence FOLDER NETLIST LOG
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(TOP) -G OFFSETS=$(OFFSETS) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out -o $(1)/in/reference.v $(RTL_FILES) > $(3) 2>&1
	sed -e '1,/);/{/^\s*scan_out,\s*$$/d; s/,\s*scan_out);/);/}' -e 's/^\(\s*\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' $(2) > $(1)/in/netlist.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(TOP)" \
	  "verilog_design2_top: $(TOP)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_core, pclk, tck]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "mode: settled" \
	  "hints: ['$$(realpath $(SYNTH_DIR))/synth_stages']" \
	  "report_json: report.json" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" > $(1)/job.yaml
	log=$$(realpath $(3)) && cd $$(realpath $(1)) && { eqcheck --config job.yaml >> $$log 2>&1 || { tail -30 $$log; exit 1; }; }
	@grep -h Verdict $(3)
endef

# GDS AND PICTURES
# Open tools stream the GDS from the final DEF and draw the layout.
# run_stream SCRIPT DEF GDS LOG
run_stream = klayout -zz -r $(1) -rd platform=$(PLATFORM) -rd def_file=$(2) -rd gds_file=$(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
# run_picture SCRIPT DEF PNG LOG
run_picture = PICTURE_DEF=$(2) PICTURE_PNG=$(3) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
