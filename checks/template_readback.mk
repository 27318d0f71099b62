# TEMPLATE READ-BACK
# The workload run captures every template and then updates each of them four times. When the run ends, a monitor bound into the testbench reads the eight template banks and compares every word that the updater wrote last with the model's template. The RTL and the netlist under check both run at the 130 MHz grade's period.
CHECKS += check-template-readback
BAD_CHECKS += check-template-readback-bad
READBACK_MONITOR := checks/template_readback.sv
READBACK_ARGUMENTS = +test=workload +seed=1 +period_ns=$(GRADE_130_PERIOD)
READBACK_BENCH = $(filter-out $(PACKAGES),$(BENCH_FILES)) $(READBACK_MONITOR)

# readback_run RTL_OR_NETLIST LOG
readback_run = $(call run_gate_simulation,maltonic_wfs_tb,$(GATE_MODELS) $(1) $(READBACK_BENCH),$(READBACK_ARGUMENTS),$(2),$(TB_DIR))

check-template-readback:
	$(call need,$(CHECK_NETLIST),netlist)
	@mkdir -p $(CHECKS_DIR)
	$(call readback_run,$(RTL_FILES),$(CHECKS_DIR)/template_readback_rtl.log); \
	$(call simulated,TEMPLATE READBACK,$(CHECKS_DIR)/template_readback_rtl.log)
	$(call readback_run,$(PACKAGES) $(CHECK_NETLIST),$(CHECKS_DIR)/template_readback_netlist.log); \
	$(call simulated,TEMPLATE READBACK,$(CHECKS_DIR)/template_readback_netlist.log)
	@echo "$@: the RTL and $(CHECK_NETLIST) hold the model's templates"

# A copy of the RTL forms the updater's product with the gain of the value stage instead of the staged gain. The last value of the capture frame's slot 255 then takes slot 0's gain of 64 in place of 256.
READBACK_BAD = $(CHECKS_DIR)/template_gain_late

check-template-readback-bad:
	@rm -rf $(READBACK_BAD) && mkdir -p $(READBACK_BAD)/rtl
	@cp $(RTL_FILES) $(READBACK_BAD)/rtl/
	@patch -s -p1 -d $(READBACK_BAD) < tests/cases/template_gain_late.patch
	$(call refuse,$(call readback_run,$(addprefix $(READBACK_BAD)/rtl/,$(notdir $(RTL_FILES))),$(READBACK_BAD)/run.log),$(READBACK_BAD)/run.log,template bank [0-7] address)

.PHONY: check-template-readback check-template-readback-bad
