# Technology set-up

BUILD ?= build
TECH_DIR := $(BUILD)/tech

.PHONY: tech
tech: $(TECH_DIR)/setRC.tcl

$(TECH_DIR)/setRC.tcl: flow/tech/generate.tcl
	tclsh flow/tech/generate.tcl $(TECH_DIR)
