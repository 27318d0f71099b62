# RELEASE 1.1 ECO
# Release 1.0's sources stay as they are. The patches in eco/ are applied to a copy, which is synthesised on its own, and the ECO stage edits release 1.0's routed database to match.
ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_PACKAGES := $(subst rtl/,$(ECO_SOURCES)/rtl/,$(PACKAGES))
ECO_RTL_FILES := $(subst rtl/,$(ECO_SOURCES)/rtl/,$(RTL_FILES))

.PHONY: eco-sources eco-synth eco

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
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
