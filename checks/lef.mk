# ABSTRACT AGAINST A REFERENCE
# The block's abstract must keep the outline, pins and pin shapes of a reference abstract, such as the one chip integration holds. Obstructions are counted by layer and may differ.
CHECK_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
LEF_COMPARE := python3 checks/lef_compare.py

.PHONY: lef-compare check-lef-compare-bad

lef-compare:
	@test -n "$(REFERENCE_LEF)" || { echo "$@: no reference abstract, give it as REFERENCE_LEF=path"; exit 1; }
	$(call need,$(REFERENCE_LEF),reference abstract)
	$(call need,$(CHECK_LEF),block abstract (make views writes it))
	@mkdir -p $(CHECKS_DIR)
	@$(LEF_COMPARE) $(CHECK_LEF) $(REFERENCE_LEF) > $(CHECKS_DIR)/lef_compare.log; \
	status=$$?; cat $(CHECKS_DIR)/lef_compare.log; test $$status -eq 0

# pix_valid is moved one Metal2 track along the north edge in a copy of the abstract. The abstract must first pass against itself, so that the refusal comes from the moved pin alone.
check-lef-compare-bad:
	$(call need,$(CHECK_LEF),block abstract (make views writes it))
	@mkdir -p $(CHECKS_DIR)
	@$(LEF_COMPARE) $(CHECK_LEF) $(CHECK_LEF) > $(CHECKS_DIR)/lef_compare_self.log; \
	status=$$?; tail -1 $(CHECKS_DIR)/lef_compare_self.log; test $$status -eq 0 || { cat $(CHECKS_DIR)/lef_compare_self.log; exit 1; }
	python3 tests/cases/lef_pin_moved.py $(CHECK_LEF) $(CHECKS_DIR)/lef_pin_moved.lef
	$(call refuse,$(LEF_COMPARE) $(CHECKS_DIR)/lef_pin_moved.lef $(CHECK_LEF) > $(CHECKS_DIR)/lef_compare_bad.log,$(CHECKS_DIR)/lef_compare_bad.log,pin pix_valid)
