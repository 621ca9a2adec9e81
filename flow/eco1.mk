# Release 1.1: the copy_disable ECO on release 1.0's final database, run from the project root
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/copy_disable.patch
ECO1_CONFIG := signoff/lopper_lsu_eco1.toml
ECO1_SOURCES := $(RTL_FILES) $(shell find tb model tests doc -type f -not -name '*.pyc' | sort) design.json
# The change stage keeps every untouched wire (run R20); ECO1_HOLD=0 selects run R18's method
ECO1_HOLD ?= 1
ECO1_ENV = KIT_DIR=$(KIT_DIR) OUT=$(ECO1_DIR) SDC=$(SDC_FILES) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  DRT_PASSES= ECO_SCOPE=swap ECO1_HOLD=$(ECO1_HOLD)
eco1_timer = /usr/bin/time -a -o $(ECO1_DIR)/logs/stage_times.txt -f "$(1) $(THREADS) threads %e s %M kB"

.PHONY: eco1-src eco1-synth eco1-change eco1 eco1-final-timing eco1-gds eco1-bench eco1-clock-report eco1-own-checks \
  eco1-picture

define eco1_stamp
	@mkdir -p $(ECO1_DIR)/stamps
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO1_DIR)/stamps/src.sum: $(ECO1_PATCH) $(ECO1_SOURCES) FORCE
	$(eco1_stamp)
$(ECO1_DIR)/stamps/synth.sum: $(ECO1_DIR)/src.done flow/synth.tcl FORCE
	@mkdir -p $(ECO1_DIR)/stamps
	@{ sha256sum $(filter-out FORCE,$^); cd $(ECO1_SRC) && sha256sum rtl/*; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO1_DIR)/stamps/hold_pins.sum: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/eco1_hold_pins.tcl flow/read_kit.tcl \
  $(SDC_FILES) FORCE
	$(eco1_stamp)
$(ECO1_DIR)/stamps/change.sum: $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_chains.txt $(ECO1_DIR)/hold_pins.txt \
  flow/eco1_change.tcl flow/eco1_access.tcl flow/read_kit.tcl flow/layer_rc.tcl $(SDC_FILES) FORCE
	@mkdir -p $(ECO1_DIR)/stamps
	@{ sha256sum $(filter-out FORCE,$^); echo "ECO1_HOLD=$(ECO1_HOLD)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO1_DIR)/stamps/eco.sum: $(ECO1_DIR)/routed.odb $(ECO1_DIR)/routed.spef flow/eco.tcl flow/eco_swap.tcl flow/read_kit.tcl \
  flow/layer_rc.tcl $(SDC_FILES) FORCE
	$(eco1_stamp)
$(ECO1_DIR)/stamps/finish.sum: $(ECO1_DIR)/eco.odb flow/finish.tcl flow/read_kit.tcl $(SDC_FILES) FORCE
	$(eco1_stamp)
$(ECO1_DIR)/stamps/gds.sum: $(ECO1_DIR)/final.def flow/gds.sh FORCE
	$(eco1_stamp)

# Sources with the patch applied, and a design file that points at them
eco1-src: $(ECO1_DIR)/src.done
$(ECO1_DIR)/src.done: $(ECO1_DIR)/stamps/src.sum
	rm -rf $(ECO1_SRC) $@
	mkdir -p $(ECO1_SRC) $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	cp -r --parents $(RTL_FILES) tb model tests doc design.json $(ECO1_SRC)
	cd $(ECO1_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO1_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO1_SRC) $(ECO1_DIR)/design.json
	touch $@

# The patched RTL alone, for the equivalence check
eco1-synth: $(ECO1_DIR)/synth.v
$(ECO1_DIR)/synth.v: $(ECO1_DIR)/stamps/synth.sum $(BUILD_DIR)/setup.done
	DESIGN=$(DESIGN_NAME) BUILD_DIR=$(ECO1_DIR) KIT_DIR=$(KIT_DIR) \
	  RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DIR)/design.json"))["files"]))')" \
	  yosys -q -l $(ECO1_DIR)/logs/synth.log -c flow/synth.tcl \
	  || { grep -E '^ERROR|error:' $(ECO1_DIR)/logs/synth.log; exit 1; }
	grep -A3 'Chip area' $(ECO1_DIR)/reports/synth_stat.txt

# SRAM pins that take a hold buffer in the change
$(ECO1_DIR)/hold_pins.txt: $(ECO1_DIR)/stamps/hold_pins.sum
	mkdir -p $(ECO1_DIR)/logs
	KIT_DIR=$(KIT_DIR) START=$(BUILD_DIR)/final.odb START_SPEF=$(BUILD_DIR)/final.spef SDC=$(SDC_FILES) HOLD_PINS=$@ \
	  openroad -exit -no_init -threads 4 flow/eco1_hold_pins.tcl > $(ECO1_DIR)/logs/hold_pins.log 2>&1 \
	  || { tail -n 20 $(ECO1_DIR)/logs/hold_pins.log; exit 1; }
	grep '^eco1_hold_pins:' $(ECO1_DIR)/logs/hold_pins.log

# The change on release 1.0's final database, routed
$(ECO1_DIR)/routed.odb $(ECO1_DIR)/routed.spef $(ECO1_DIR)/eco.odb $(ECO1_DIR)/final.odb $(ECO1_DIR)/final.def \
  $(ECO1_DIR)/final.v: private THREADS = $(ROUTE_THREADS)

eco1-change: $(ECO1_DIR)/routed.odb
$(ECO1_DIR)/routed.odb $(ECO1_DIR)/scan_chains.txt &: $(ECO1_DIR)/stamps/change.sum
	mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	$(ECO1_ENV) START=$(BUILD_DIR)/final.odb CHAINS=$(BUILD_DIR)/scan_chains.txt HOLD_PINS=$(ECO1_DIR)/hold_pins.txt \
	  $(call eco1_timer,change) \
	  openroad -exit -no_init -threads $(THREADS) flow/eco1_change.tcl > $(ECO1_DIR)/logs/change.log 2>&1 \
	  || { tail -n 30 $(ECO1_DIR)/logs/change.log; exit 1; }
	grep -E '^eco1:' $(ECO1_DIR)/logs/change.log | grep -v ' at .* um$$'

$(ECO1_DIR)/routed.spef: $(ECO1_DIR)/routed.odb flow/extract.tcl
	$(ECO1_ENV) openroad -exit -no_init -threads $(THREADS) flow/extract.tcl > $(ECO1_DIR)/logs/extract.log 2>&1 \
	  || { tail -n 20 $(ECO1_DIR)/logs/extract.log; exit 1; }

# Flavour swaps and the clock-buffer step of release 1.0, then fill, netlist, SPEF and GDS
$(ECO1_DIR)/eco.odb: $(ECO1_DIR)/stamps/eco.sum
	$(ECO1_ENV) $(call eco1_timer,eco) openroad -exit -no_init -threads $(THREADS) flow/eco.tcl \
	  > $(ECO1_DIR)/logs/eco.log 2>&1 || { tail -n 30 $(ECO1_DIR)/logs/eco.log; exit 1; }
	grep -E '^(worst slack|tns)' $(ECO1_DIR)/logs/eco.log | tail -n 3

eco1: $(ECO1_DIR)/final.odb
$(ECO1_DIR)/final.odb $(ECO1_DIR)/final.def $(ECO1_DIR)/final.v &: $(ECO1_DIR)/stamps/finish.sum
	$(ECO1_ENV) $(call eco1_timer,finish) openroad -exit -no_init -threads $(THREADS) flow/finish.tcl \
	  > $(ECO1_DIR)/logs/finish.log 2>&1 || { tail -n 30 $(ECO1_DIR)/logs/finish.log; exit 1; }
	grep -E '^(worst slack|tns)' $(ECO1_DIR)/logs/finish.log | tail -n 3
	$(MAKE) eco1-final-timing

eco1-final-timing:
	$(call final_timing,$(ECO1_DIR))

eco1-gds: $(ECO1_DIR)/final.gds
$(ECO1_DIR)/final.gds: $(ECO1_DIR)/stamps/gds.sum
	KIT_DIR=$(KIT_DIR) OUT=$(ECO1_DIR) PYTHON_EXE=$(PYTHON_EXE) bash flow/gds.sh > $(ECO1_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO1_DIR)/logs/gds.log; exit 1; }

# Reference model tests, and lock, design and bench of the patched sources, for CI
eco1-bench: $(ECO1_DIR)/src.done
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO1_SRC)/tests/test_reference.py
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j 4 --out build/signoff/eco1_bench

eco1-clock-report: $(ECO1_DIR)/final.odb
	$(call clock_report,$(ECO1_DIR))

# The project's own checks on the ECO's final database and netlist
eco1-own-checks: $(ECO1_DIR)/final.odb
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --placed $(ECO1_DIR)/final.odb --chains $(ECO1_DIR)/scan_chains.txt \
	  $(BUILD_DIR) || status=1; \
	$(MAKE) eco1-clock-report THREADS=3 || status=1; \
	$(MAKE) scan-sim NETLIST=$(ECO1_DIR)/final.v CHAINS=$(ECO1_DIR)/scan_chains.txt || status=1; \
	$(MAKE) reset-sim NETLIST=$(ECO1_DIR)/final.v || status=1; \
	exit $$status

# Layout picture of release 1.1 for the README, the cells of the change marked
eco1-picture: $(ECO1_DIR)/final.odb
	$(PYTHON_EXE) scripts/layout_png.py $(ECO1_DIR)/final.odb runs/layout.png --mark 'eco1_|lookup_disable'
