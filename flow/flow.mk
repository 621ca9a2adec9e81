# Setup and synthesis of lopper_lsu, run from the project root
DESIGN_NAME := lopper_lsu
BUILD_DIR := build/$(DESIGN_NAME)
KIT_DIR := build/kit
PYTHON ?= python3

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES ?= constraints/$(DESIGN_NAME).sdc

FLOW_ENV = DESIGN=$(DESIGN_NAME) BUILD_DIR=$(BUILD_DIR) KIT_DIR=$(KIT_DIR)

.PHONY: setup synth synth-units

# Kit view
setup: $(BUILD_DIR)/setup.done

$(BUILD_DIR)/stamps/setup.sum: flow/setup.sh FORCE
	$(content_stamp)
$(BUILD_DIR)/stamps/synth.sum: $(RTL_FILES) design.json flow/synth.tcl FORCE
	$(content_stamp)
$(BUILD_DIR)/stamps/synth_timing.sum: $(SDC_FILES) flow/synth_timing.tcl FORCE
	$(content_stamp)

$(BUILD_DIR)/setup.done: $(BUILD_DIR)/stamps/setup.sum
	mkdir -p $(BUILD_DIR)/logs
	KIT_DIR=$(KIT_DIR) bash flow/setup.sh > $(BUILD_DIR)/logs/setup.log 2>&1 \
	  || { cat $(BUILD_DIR)/logs/setup.log; exit 1; }
	tail -n 1 $(BUILD_DIR)/logs/setup.log
	touch $@

# Synthesis and a first timing run at SS
synth: $(BUILD_DIR)/synth.v $(BUILD_DIR)/reports/synth_timing.txt

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/stamps/synth.sum $(BUILD_DIR)/setup.done
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" yosys -q -l $(BUILD_DIR)/logs/synth.log -c flow/synth.tcl \
	  || { grep -E '^ERROR|error:' $(BUILD_DIR)/logs/synth.log; exit 1; }
	grep -A3 'Chip area' $(BUILD_DIR)/reports/synth_stat.txt

$(BUILD_DIR)/reports/synth_timing.txt: $(BUILD_DIR)/synth.v $(BUILD_DIR)/stamps/synth_timing.sum
	$(FLOW_ENV) SDC_FILES="$(SDC_FILES)" sta -no_init -no_splash -exit flow/synth_timing.tcl \
	  > $(BUILD_DIR)/logs/synth_timing.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/synth_timing.log; exit 1; }
	tail -n 1 $(BUILD_DIR)/logs/synth_timing.log

# Synthesis with each unit kept as a module, for the cell counts by unit in the plan
synth-units: $(BUILD_DIR)/setup.done
	mkdir -p build/units/reports
	DESIGN=$(DESIGN_NAME) BUILD_DIR=build/units KIT_DIR=$(KIT_DIR) UNITS=1 RTL_FILES="$(RTL_FILES)" \
	  yosys -q -l build/units/synth.log -c flow/synth.tcl || { grep -E '^ERROR|error:' build/units/synth.log; exit 1; }
	grep -E "^=== |Number of cells|Chip area" build/units/reports/synth_stat.txt
