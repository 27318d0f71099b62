# SPARE CELLS
# The bad input removes the group whose loss leaves a register farthest from the others, so some kind's reach must fail.
CHECKS += check-spares
BAD_CHECKS += check-spares-bad check-spares-used-bad

# A metal-only ECO's tree is checked with its list of used spares, whose places are held to the database that the ECO started from.
SPARE_EDITS := eco/spare_edits.txt
ifdef ECO_TREE
CHECK_SPARE_EDITS ?= $(SPARE_EDITS)
CHECK_START_DB ?= $(LAYOUT_DIR)/eco_start.odb
endif
spare_inputs = $(if $(CHECK_SPARE_EDITS),CHECK_SPARE_EDITS=$(CHECK_SPARE_EDITS) CHECK_START_DB=$(CHECK_START_DB))

define need_spare_inputs
	$(call need,$(CHECK_DB),database)
	$(if $(CHECK_SPARE_EDITS),$(call need,$(CHECK_SPARE_EDITS),list of used spares))
	$(if $(CHECK_SPARE_EDITS),$(call need,$(CHECK_START_DB),start database))
endef

check-spares:
	$(need_spare_inputs)
	@mkdir -p $(CHECKS_DIR)
	@$(call layout_check,spares.tcl,$(CHECKS_DIR)/spares.log,CHECK_SCRATCH=$(CHECKS_DIR)/spares $(spare_inputs))

check-spares-bad:
	$(need_spare_inputs)
	$(call refuse,CHECK_CASE=tests/cases/spare_group_removed.tcl CHECK_SCRATCH=$(CHECKS_DIR)/spares_bad $(spare_inputs) CHECK_SOURCE=$(CHECK_DB) $(call run_check_layout,checks/spares.tcl,$(CHECKS_DIR)/spares_bad.log),$(CHECKS_DIR)/spares_bad.log,um of .* FAIL)

# Release 2.1's list of used spares, held to a database whose spares of those names are free: their inputs are still on their ties and their outputs open.
SPARE_EDITS_BAD := tests/cases/spare_edits_release_2_1.txt
spares_start = $(or $(CHECK_START_DB),$(CHECK_DB))

check-spares-used-bad:
	$(call need,$(spares_start),database)
	$(call need,$(SPARE_EDITS_BAD),list of used spares)
	$(call refuse,CHECK_SPARE_EDITS=$(SPARE_EDITS_BAD) CHECK_START_DB=$(spares_start) CHECK_SCRATCH=$(CHECKS_DIR)/spares_used_bad CHECK_SOURCE=$(spares_start) $(call run_check_layout,checks/spares.tcl,$(CHECKS_DIR)/spares_used_bad.log),$(CHECKS_DIR)/spares_used_bad.log,FAIL used spare_)

.PHONY: check-spares check-spares-bad check-spares-used-bad
checks: check-spares
checks-bad: check-spares-bad check-spares-used-bad
