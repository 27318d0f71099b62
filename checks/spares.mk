# SPARE CELLS
# The bad input removes the group whose loss leaves a register farthest from the others, so some kind's reach must fail.
CHECKS += check-spares
BAD_CHECKS += check-spares-bad

check-spares:
	$(call need,$(CHECK_DB),database)
	@mkdir -p $(CHECKS_DIR)
	@$(call layout_check,spares.tcl,$(CHECKS_DIR)/spares.log,CHECK_SCRATCH=$(CHECKS_DIR)/spares)

check-spares-bad:
	$(call need,$(CHECK_DB),database)
	$(call refuse,CHECK_CASE=tests/cases/spare_group_removed.tcl CHECK_SCRATCH=$(CHECKS_DIR)/spares_bad CHECK_SOURCE=$(CHECK_DB) $(call run_check_layout,checks/spares.tcl,$(CHECKS_DIR)/spares_bad.log),$(CHECKS_DIR)/spares_bad.log,um of .* FAIL)

.PHONY: check-spares check-spares-bad
checks: check-spares
checks-bad: check-spares-bad
