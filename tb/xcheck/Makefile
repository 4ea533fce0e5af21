# ============================================================================
# Makefile  Four-state Icarus run of the whole image
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/xcheck
SOURCES ?= $(sort $(wildcard $(ROOT)/rtl/*/*.sv))
HERE    := $(ROOT)/tb/xcheck
MODELS  := $(sort $(wildcard $(ROOT)/tb/common/*_model.sv))

.PHONY: run clean
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Expanded image and register list
# ----------------------------------------------------------------------------
# The table file of the sine ROM is named relative to the repository root.
$(BUILD)/image.v: $(SOURCES) $(HERE)/expand.tcl
	@mkdir -p $(BUILD)
	cd $(ROOT) && XCHECK_SOURCES="$(SOURCES)" XCHECK_BUILD=$(BUILD) yosys -q -l $(BUILD)/yosys.log -c $(HERE)/expand.tcl

$(BUILD)/image.json: $(BUILD)/image.v

$(BUILD)/registers.list: $(BUILD)/image.json $(HERE)/register_checks.py
	python3 $(HERE)/register_checks.py $< $@ --summary $(BUILD)/registers.txt

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
$(BUILD)/unknown_scan.vpi: $(HERE)/unknown_scan.c
	cd $(BUILD) && iverilog-vpi --name=unknown_scan $< > /dev/null

$(BUILD)/image_xcheck: $(BUILD)/image.v $(HERE)/tb_image_xcheck.sv $(MODELS)
	iverilog -g2012 -o $@ -s tb_image_xcheck $(MODELS) $(BUILD)/image.v $(HERE)/tb_image_xcheck.sv

run: $(BUILD)/image_xcheck $(BUILD)/registers.list $(BUILD)/unknown_scan.vpi
	cd $(BUILD) && vvp -n -M . -m unknown_scan image_xcheck +registers=registers.list > run.log; \
	    status=$$?; cat run.log; test $$status -eq 0
	grep -q '^PASS four-state run' $(BUILD)/run.log

clean:
	rm -rf $(BUILD)
