# Hand-off views of lopper_lsu, run from the project root
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_COPIES := $(addprefix $(VIEWS_DIR)/,final.gds final.v)
VIEW_SDC := $(addprefix $(VIEWS_DIR)/,$(DESIGN_NAME).sdc $(DESIGN_NAME)_shift.sdc)
VIEW_SPEF := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),_ss.spef _ff.spef)
VIEW_MODELS := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),_ss.lib _ff.lib _shift_ss.lib _shift_ff.lib)
VIEWS_ENV = KIT_DIR=$(KIT_DIR) OUT=$(BUILD_DIR) DB=$(BUILD_DIR)/final.odb PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: views views-check
views: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEW_SPEF) $(VIEW_MODELS) $(VIEW_COPIES) $(VIEW_SDC)

$(BUILD_DIR)/stamps/views.sum: $(BUILD_DIR)/final.odb flow/views.tcl flow/timing_libs.tcl constraints/$(DESIGN_NAME).sdc \
  constraints/$(DESIGN_NAME)_shift.sdc $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl FORCE
	$(content_stamp)

# Abstract, SPEF and Liberty models, one session a corner and mode
define views_session
	mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/logs
	$(VIEWS_ENV) CORNER=$(1) MODE=$(2) SDC=$(3) openroad -exit -no_init -threads $(THREADS) flow/views.tcl \
	  > $(BUILD_DIR)/logs/views_$(1)_$(2).log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/views_$(1)_$(2).log; exit 1; }
	grep '^views:' $(BUILD_DIR)/logs/views_$(1)_$(2).log
endef

$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib &: \
  $(BUILD_DIR)/stamps/views.sum
	$(call views_session,slow,func,constraints/$(DESIGN_NAME).sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef $(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib &: $(BUILD_DIR)/stamps/views.sum
	$(call views_session,fast,func,constraints/$(DESIGN_NAME).sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_shift_ss.lib: $(BUILD_DIR)/stamps/views.sum $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef
	$(call views_session,slow,shift,constraints/$(DESIGN_NAME)_shift.sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_shift_ff.lib: $(BUILD_DIR)/stamps/views.sum $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef
	$(call views_session,fast,shift,constraints/$(DESIGN_NAME)_shift.sdc)

# GDS, netlist and the SDC of both modes
$(VIEW_COPIES): $(VIEWS_DIR)/%: $(BUILD_DIR)/%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_SDC): $(VIEWS_DIR)/%: constraints/%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Each model against the flat timing of the final database at its corner and in its mode, from
# the same SPEF and the same SDC as the model, one session a corner and mode
PORT_TIMING := $(addprefix $(BUILD_DIR)/reports/port_timing_,slow_func.txt fast_func.txt slow_shift.txt fast_shift.txt)

define port_timing_session
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	KIT_DIR=$(KIT_DIR) DB=$(BUILD_DIR)/final.odb CORNER=$(1) SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef \
	  MODE_SDC=$(BUILD_DIR)/timing_model_$(1)_$(3).sdc REPORT=$@ \
	  openroad -exit -no_init -threads 2 scripts/port_timing.tcl > $(BUILD_DIR)/logs/$(notdir $(@:.txt=.log)) 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/logs/$(notdir $(@:.txt=.log)); exit 1; }
	grep '^port_timing:' $(BUILD_DIR)/logs/$(notdir $(@:.txt=.log))
endef

$(BUILD_DIR)/reports/port_timing_slow_func.txt: $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib scripts/port_timing.tcl flow/timing_libs.tcl
	$(call port_timing_session,slow,ss,func)

$(BUILD_DIR)/reports/port_timing_fast_func.txt: $(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib scripts/port_timing.tcl flow/timing_libs.tcl
	$(call port_timing_session,fast,ff,func)

$(BUILD_DIR)/reports/port_timing_slow_shift.txt: $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ss.lib scripts/port_timing.tcl flow/timing_libs.tcl
	$(call port_timing_session,slow,ss,shift)

$(BUILD_DIR)/reports/port_timing_fast_shift.txt: $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ff.lib scripts/port_timing.tcl flow/timing_libs.tcl
	$(call port_timing_session,fast,ff,shift)

views-check: $(PORT_TIMING)
	$(PYTHON) scripts/check_views.py \
	  slow/func $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib $(BUILD_DIR)/reports/port_timing_slow_func.txt \
	  fast/func $(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib $(BUILD_DIR)/reports/port_timing_fast_func.txt \
	  slow/shift $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ss.lib $(BUILD_DIR)/reports/port_timing_slow_shift.txt \
	  fast/shift $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ff.lib $(BUILD_DIR)/reports/port_timing_fast_shift.txt
