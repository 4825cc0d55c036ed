# ECO 1: conflict counters on the register port (release 1.4)
#
# Release 1.3's RTL, bench, model and flow scripts stay as tagged. The ECO's
# RTL, bench and model are patches in eco/eco1/, applied here to a copy under
# build/eco1/src, beside a design description that names the copy.

BUILD ?= build
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

# The copy is written afresh into a scratch folder and mirrored by content,
# so that an unchanged patch leaves the copy's dates, and with them the ECO's
# synthesis, as they were.
.PHONY: eco1-source
eco1-source:
	@rm -rf $(ECO1)/src.new && mkdir -p $(ECO1)/src.new
	@cp -r rtl tb model design.json $(ECO1)/src.new/
	@set -e; for p in $(ECO1_PATCHES); do patch --quiet -p1 -d $(ECO1)/src.new < $$p; done
	@$(PYTHON_EXE) eco/eco1/design.py $(ECO1)/src.new/design.json $(ECO1_SOURCE) $(ECO1)/src.new/design.json
	@cp $(ECO1)/src.new/design.json $(ECO1)/design.json.new && { cmp -s $(ECO1)/design.json.new $(ECO1)/design.json || mv $(ECO1)/design.json.new $(ECO1)/design.json; } && rm -f $(ECO1)/design.json.new
	@mkdir -p $(ECO1_SOURCE)
	@rsync --recursive --checksum --delete --out-format='mirror: updated %n' $(ECO1)/src.new/ $(ECO1_SOURCE)/
	@rm -rf $(ECO1)/src.new

# RTL, bench, coverage and mutants of the patched copy through the sign-off command
.PHONY: eco1-function
eco1-function: eco1-source
	signoff run signoff/desman_lmu_eco1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-eco1-function
