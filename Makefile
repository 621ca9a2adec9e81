# Lopper-LSU: RTL to placed database, checks and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp
export TERM := dumb
THREADS ?= 8
# Detailed routing, extraction, the ECO and finish run on every core, since nothing else runs
# beside them. A result repeats exactly only at the same count, so each stage keeps its own.
ROUTE_THREADS ?= 15
# Jobs of the whole sign-off run, which leaves three cores to the project's own checks
SIGNOFF_JOBS ?= 12
# Last iteration of the detailed router (-droute_end_iter) for trials; empty routes to convergence
DRT_PASSES ?=
# The post-route ECO: swap (flavour swaps, no wire changes) or full (sizing, buffers and routing)
ECO_SCOPE ?= swap
# The router's first call stops after this iteration and saves its wires (see flow/route.tcl)
DRT_CHUNK ?= 7
PYTHON := /usr/bin/python3
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include flow/flow.mk
-include model/model.mk
-include scripts/sims.mk
-include flow/views.mk
-include flow/eco1.mk

SIGNOFF_CONFIG := signoff/lopper_lsu.toml

# Release 1.0's layout stages read its functional SDC as released, without the SRAM pin-check
# derate that every timing after them reads, so that make rebuilds release 1.0's databases
FROZEN_SDC := $(BUILD_DIR)/frozen.sdc
$(FROZEN_SDC): $(SDC_FILES)
	@mkdir -p $(BUILD_DIR)
	sed '/pin checks/,/^$$/d' $< > $@.new
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -eq 5 \
	  || { echo "frozen SDC: no five-line pin-check block in $<"; rm $@.new; exit 1; }
	mv $@.new $@
PNR_ENV = KIT_DIR=$(KIT_DIR) OUT=$(BUILD_DIR) NETLIST=$(BUILD_DIR)/synth.v SDC=$(FROZEN_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DRT_PASSES=$(DRT_PASSES) DRT_CHUNK=$(DRT_CHUNK) ECO_SCOPE=$(ECO_SCOPE)

# Elapsed time and peak memory of every stage, appended to one file a build
stage_timer = /usr/bin/time -a -o $(BUILD_DIR)/logs/stage_times.txt -f "$(1) $(THREADS) threads %e s %M kB"

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage keeps a checksum file that is rewritten only when the sums differ.
define content_stamp
	@mkdir -p $(BUILD_DIR)/stamps
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all floorplan pdn global-place place cts hold global-route route eco finish final-timing ir-estimate route-markers gds check-floorplan clock-report test ci ci-function ci-flow \
  early signoff signoff-1.0 signoff-run bench picture ci-eco1 FORCE
all: place

$(BUILD_DIR)/stamps/floorplan.sum: $(BUILD_DIR)/synth.v $(FROZEN_SDC) flow/floorplan.tcl flow/grid.tcl flow/read_kit.tcl FORCE
	$(content_stamp)
$(BUILD_DIR)/stamps/pdn.sum: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl flow/grid.tcl FORCE
	$(content_stamp)
$(BUILD_DIR)/stamps/global_place.sum: $(BUILD_DIR)/pdn.odb flow/global_place.tcl flow/scan_replace.tcl flow/scan_stitch.tcl flow/layer_rc.tcl $(FROZEN_SDC) FORCE
	$(content_stamp)
$(BUILD_DIR)/stamps/place.sum: $(BUILD_DIR)/global_place.odb flow/place.tcl flow/layer_rc.tcl $(FROZEN_SDC) FORCE
	$(content_stamp)
$(BUILD_DIR)/stamps/cts.sum: $(BUILD_DIR)/placed.odb flow/cts.tcl flow/read_kit.tcl flow/layer_rc.tcl $(FROZEN_SDC) FORCE
	$(content_stamp)
$(BUILD_DIR)/stamps/hold.sum: $(BUILD_DIR)/cts.odb flow/hold.tcl flow/read_kit.tcl flow/layer_rc.tcl $(FROZEN_SDC) FORCE
	$(content_stamp)
$(BUILD_DIR)/stamps/global_route.sum: $(BUILD_DIR)/hold.odb flow/global_route.tcl flow/read_kit.tcl flow/layer_rc.tcl $(FROZEN_SDC) FORCE
	$(content_stamp)
$(BUILD_DIR)/stamps/route.sum: $(BUILD_DIR)/global_route_repaired.odb flow/route.tcl flow/read_kit.tcl FORCE
	@mkdir -p $(BUILD_DIR)/stamps
	@{ sha256sum $(filter-out FORCE,$^); echo "DRT_PASSES=$(DRT_PASSES) DRT_CHUNK=$(DRT_CHUNK)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/stamps/eco.sum: $(BUILD_DIR)/routed.odb $(BUILD_DIR)/routed.spef flow/eco.tcl flow/eco_swap.tcl flow/read_kit.tcl flow/layer_rc.tcl $(FROZEN_SDC) FORCE
	@mkdir -p $(BUILD_DIR)/stamps
	@{ sha256sum $(filter-out FORCE,$^); echo "DRT_PASSES=$(DRT_PASSES) ECO_SCOPE=$(ECO_SCOPE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/stamps/finish.sum: $(BUILD_DIR)/eco.odb flow/finish.tcl flow/read_kit.tcl $(FROZEN_SDC) FORCE
	$(content_stamp)
$(BUILD_DIR)/stamps/gds.sum: $(BUILD_DIR)/final.def flow/gds.sh FORCE
	$(content_stamp)

# Floorplan, power grid, placement
floorplan: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/stamps/floorplan.sum
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(PNR_ENV) $(call stage_timer,floorplan) openroad -exit -no_init -threads $(THREADS) flow/floorplan.tcl > $(BUILD_DIR)/logs/floorplan.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/floorplan.log; exit 1; }
	grep '^floorplan:' $(BUILD_DIR)/logs/floorplan.log
	@! grep -E 'WARNING STA-[0-9]+\].* not found|no valid objects' $(BUILD_DIR)/logs/floorplan.log \
	  || { echo 'floorplan: a constraint matches nothing'; exit 1; }

pdn: $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/stamps/pdn.sum
	$(PNR_ENV) $(call stage_timer,pdn) openroad -exit -no_init -threads $(THREADS) flow/pdn.tcl > $(BUILD_DIR)/logs/pdn.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/pdn.log; exit 1; }

global-place: $(BUILD_DIR)/global_place.odb
$(BUILD_DIR)/global_place.odb $(BUILD_DIR)/global_place.v $(BUILD_DIR)/scan_chains.txt &: $(BUILD_DIR)/stamps/global_place.sum
	$(PNR_ENV) $(call stage_timer,global_place) openroad -exit -no_init -threads $(THREADS) flow/global_place.tcl > $(BUILD_DIR)/logs/global_place.log 2>&1 \
	  || { tail -n 30 $(BUILD_DIR)/logs/global_place.log; exit 1; }
	grep -E '^(worst slack|tns|scan_stitch: [0-9]+ chains)' $(BUILD_DIR)/logs/global_place.log

place: $(BUILD_DIR)/placed.odb
$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/stamps/place.sum
	$(PNR_ENV) $(call stage_timer,place) openroad -exit -no_init -threads $(THREADS) flow/place.tcl > $(BUILD_DIR)/logs/place.log 2>&1 \
	  || { tail -n 30 $(BUILD_DIR)/logs/place.log; exit 1; }
	grep -E '^(worst slack|tns)' $(BUILD_DIR)/logs/place.log

# Clock tree, hold repair, routing, finish and GDS
define openroad_stage
	$(PNR_ENV) $(call stage_timer,$(1)) openroad -exit -no_init -threads $(THREADS) flow/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(BUILD_DIR)/logs/$(1).log; exit 1; }
	grep -E '^(worst slack|tns)' $(BUILD_DIR)/logs/$(1).log | tail -n 3
endef

cts: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/stamps/cts.sum
	$(call openroad_stage,cts)

hold: $(BUILD_DIR)/hold.odb
$(BUILD_DIR)/hold.odb: $(BUILD_DIR)/stamps/hold.sum
	$(call openroad_stage,hold)

global-route: $(BUILD_DIR)/global_route_repaired.odb
$(BUILD_DIR)/global_route_repaired.odb: $(BUILD_DIR)/stamps/global_route.sum
	$(call openroad_stage,global_route)

$(BUILD_DIR)/routed.odb $(BUILD_DIR)/routed.spef $(BUILD_DIR)/eco.odb $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v \
  $(BUILD_DIR)/final.spef: private THREADS = $(ROUTE_THREADS)

# The router's second session, when its first stopped at DRT_CHUNK with markers left
route: $(BUILD_DIR)/routed.odb
$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/stamps/route.sum
	$(PNR_ENV) $(call stage_timer,route) openroad -exit -no_init -threads $(THREADS) flow/route.tcl > $(BUILD_DIR)/logs/route.log 2>&1 \
	  || { tail -n 30 $(BUILD_DIR)/logs/route.log; exit 1; }
	grep -E '^route:' $(BUILD_DIR)/logs/route.log
	[ -f $@ ] || { $(PNR_ENV) $(call stage_timer,route_resume) openroad -exit -no_init -threads $(THREADS) flow/route.tcl \
	  > $(BUILD_DIR)/logs/route_resume.log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/route_resume.log; exit 1; }; \
	  grep -E '^route:' $(BUILD_DIR)/logs/route_resume.log; }
	test -f $@

# Extraction of the routed wires in a session of its own, for the ECO
$(BUILD_DIR)/routed.spef: $(BUILD_DIR)/routed.odb flow/extract.tcl
	$(PNR_ENV) openroad -exit -no_init -threads $(THREADS) flow/extract.tcl > $(BUILD_DIR)/logs/extract.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/extract.log; exit 1; }

eco: $(BUILD_DIR)/eco.odb
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/stamps/eco.sum
	$(call openroad_stage,eco)

finish: $(BUILD_DIR)/final.odb
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: $(BUILD_DIR)/stamps/finish.sum
	$(call openroad_stage,finish)
	$(MAKE) final-timing

# Setup and hold of the final database at SS and FF in both modes, one corner a session as the
# sign-off times them
define final_timing
	pids=""; \
	for corner in slow fast; do for mode in func shift; do \
	  sdc=constraints/$(DESIGN_NAME).sdc; [ $$mode = shift ] && sdc=constraints/$(DESIGN_NAME)_shift.sdc; \
	  KIT_DIR=$(KIT_DIR) DB=$(1)/final.odb SPEF=$(1)/final.spef CORNER=$$corner MODE_SDC=$$sdc \
	    openroad -exit -no_init -threads 2 flow/corner_timing.tcl > $(1)/reports/final_timing_$${corner}_$$mode.txt 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for file in $(1)/reports/final_timing_*.txt; do \
	  grep -q '^worst slack min' $$file || { echo "final-timing: no result in $$file"; status=1; }; \
	  echo "$$(basename $$file .txt): $$(grep -E '^(worst slack|tns)' $$file | tr '\n' ' ')"; \
	done; \
	exit $$status
endef

final-timing:
	$(call final_timing,$(BUILD_DIR))

gds: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/stamps/gds.sum
	KIT_DIR=$(KIT_DIR) OUT=$(BUILD_DIR) PYTHON_EXE=$(PYTHON_EXE) bash flow/gds.sh > $(BUILD_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/gds.log; exit 1; }

# Checks
check-floorplan: $(BUILD_DIR)/global_place.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)

# Static IR drop of the placed database, an estimate with default activity
ir-estimate: $(BUILD_DIR)/placed.odb
	KIT_DIR=$(KIT_DIR) DB=$(BUILD_DIR)/placed.odb SDC=$(SDC_FILES) OUT=$(BUILD_DIR) THREADS=$(THREADS) \
	  openroad -exit -no_init -threads $(THREADS) flow/ir_estimate.tcl > $(BUILD_DIR)/logs/ir_estimate.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/ir_estimate.log; exit 1; }
	grep -E 'Worstcase IR drop|Percentage drop' $(BUILD_DIR)/logs/ir_estimate.log

# The detailed router's markers classed by what they touch, with a map
route-markers: $(BUILD_DIR)/routed.odb
	KIT_DIR=$(KIT_DIR) ODB=$(BUILD_DIR)/routed.odb REPORT=$(BUILD_DIR)/reports/route_drc.rpt \
	  DUMP=$(BUILD_DIR)/reports/route_markers_geometry.txt \
	  openroad -exit -no_init -threads $(THREADS) scripts/route_markers_dump.tcl > $(BUILD_DIR)/logs/route_markers.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/route_markers.log; exit 1; }
	$(PYTHON_EXE) scripts/route_markers.py $(BUILD_DIR)/reports/route_drc.rpt $(BUILD_DIR)/reports/route_markers_geometry.txt \
	  --table $(BUILD_DIR)/reports/route_markers.txt --png $(BUILD_DIR)/reports/route_markers.png
	head -n 12 $(BUILD_DIR)/reports/route_markers.txt

# Clock arrival at the port registers, the macros and every register of the final database
define clock_report
	KIT_DIR=$(KIT_DIR) DB=$(1)/final.odb SPEF=$(1)/final.spef SDC=$(SDC_FILES) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init -threads $(THREADS) scripts/clock_report.tcl > $(1)/reports/clock_report.txt 2>&1 \
	  || { tail -n 5 $(1)/reports/clock_report.txt; exit 1; }
	sed -n '/^Clock arrival/,$$p' $(1)/reports/clock_report.txt
endef

clock-report: $(BUILD_DIR)/final.odb
	$(call clock_report,$(BUILD_DIR))

# Release 1.1 from the committed files: release 1.0's database, the ECO on it to GDS, the sign-off
# command on the ECO's configuration and the project's own checks on the ECO's final database. The
# own checks run beside the sign-off run on three cores, with their output in one log printed at
# the end. Each part runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
signoff: $(ECO1_DIR)/final.gds $(ECO1_DIR)/final.odb $(ECO1_DIR)/synth.v
	mkdir -p $(ECO1_DIR)/logs
	status=0; \
	$(MAKE) eco1-own-checks > $(ECO1_DIR)/logs/own_checks.log 2>&1 & own_pid=$$!; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/eco1 || status=1; \
	wait $$own_pid || status=1; \
	cat $(ECO1_DIR)/logs/own_checks.log; \
	exit $$status

# Release 1.0 alone: its sign-off run and the own checks on its final database
signoff-1.0: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.odb
	mkdir -p $(BUILD_DIR)/logs
	status=0; \
	{ own=0; \
	  $(PYTHON) scripts/check_floorplan.py --placed $(BUILD_DIR)/final.odb $(BUILD_DIR) || own=1; \
	  $(MAKE) clock-report THREADS=3 || own=1; \
	  $(MAKE) scan-sim NETLIST=$(BUILD_DIR)/final.v || own=1; \
	  $(MAKE) reset-sim NETLIST=$(BUILD_DIR)/final.v || own=1; \
	  exit $$own; } > $(BUILD_DIR)/logs/own_checks.log 2>&1 & own_pid=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	wait $$own_pid || status=1; \
	cat $(BUILD_DIR)/logs/own_checks.log; \
	exit $$status

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

early: $(BUILD_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/global_place.odb -j $(THREADS) --out build/signoff/early

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# Layout picture for the README
picture: $(BUILD_DIR)/placed.odb
	$(PYTHON_EXE) scripts/layout_png.py $(BUILD_DIR)/placed.odb runs/layout.png

# What CI runs on every landing: the bench, coverage and mutants beside the flow through global
# placement and the checks on its database
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/function

ci-flow: global-place
	$(MAKE) -j 3 check-floorplan early test

# The patched sources of release 1.1: lock, design and bench through the ECO's configuration
ci-eco1:
	$(MAKE) eco1-bench

ci: ci-function ci-flow ci-eco1
