# Technology set-up

BUILD ?= build
TECH_DIR := $(BUILD)/tech

.PHONY: tech
tech: $(TECH_DIR)/setRC.tcl

# Keep a copy of the generator that changes only with its content, so that a checkout or touch of
# flow/tech/generate.tcl does not rewrite the set-up.
$(TECH_DIR)/src/generate.tcl: flow/tech/generate.tcl FORCE
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || { cp $< $@ && echo "mirror: updated $<"; }

$(TECH_DIR)/setRC.tcl: $(TECH_DIR)/src/generate.tcl
	tclsh flow/tech/generate.tcl $(TECH_DIR)

.PHONY: FORCE
FORCE:
