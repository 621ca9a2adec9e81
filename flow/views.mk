# Hand-off views of lopper_lsu, run from the project root
# VIEWS_BUILD=build/eco1 gives the views of release 1.1, whose database the ECO builds there
VIEWS_BUILD ?= $(BUILD_DIR)
VIEWS_DIR := $(VIEWS_BUILD)/views
MODEL_DIR := $(VIEWS_BUILD)/timing_models
VIEW_COPIES := $(addprefix $(VIEWS_DIR)/,final.gds final.v)
VIEW_SDC := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),_ss.sdc _ff.sdc _shift_ss.sdc _shift_ff.sdc)
VIEW_SPEF := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),_ss.spef _ff.spef)
VIEW_MODELS := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),_ss.lib _ff.lib _shift_ss.lib _shift_ff.lib)
VIEW_EARLY_MODELS := $(VIEW_MODELS:.lib=_early.lib)
VIEW_LVS := $(VIEWS_DIR)/final_lvs.v
VIEWS_ENV = KIT_DIR=$(KIT_DIR) OUT=$(VIEWS_BUILD) DB=$(VIEWS_BUILD)/final.odb PLATFORM_DIR=$(PLATFORM_DIR)
# Models that views-check compares with flat timing. CHECKED_MODELS=$(MODEL_DIR) checks those
# before the fold, which have no early model, so the late one serves min analysis too.
CHECKED_MODELS ?= $(VIEWS_DIR)
checked_model = $(CHECKED_MODELS)/$(DESIGN_NAME)$(1).lib
checked_early = $(CHECKED_MODELS)/$(DESIGN_NAME)$(1)$(if $(filter $(VIEWS_DIR),$(CHECKED_MODELS)),_early).lib
CHECKED := $(foreach stem,_ss _ff _shift_ss _shift_ff,$(call checked_model,$(stem)) $(call checked_early,$(stem)))

.PHONY: views views-check views-trial
views: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEW_SPEF) $(VIEW_MODELS) $(VIEW_EARLY_MODELS) $(VIEW_COPIES) $(VIEW_SDC) $(VIEW_LVS)

$(VIEWS_BUILD)/stamps/views.sum: $(VIEWS_BUILD)/final.odb flow/views.tcl flow/timing_libs.tcl constraints/$(DESIGN_NAME).sdc \
  constraints/$(DESIGN_NAME)_shift.sdc $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl FORCE
	$(content_stamp)

# Abstract, SPEF, LVS netlist and the models as written, one session a corner and mode
define views_session
	mkdir -p $(VIEWS_DIR) $(VIEWS_BUILD)/logs
	$(VIEWS_ENV) CORNER=$(1) MODE=$(2) SDC=$(3) openroad -exit -no_init -threads $(THREADS) flow/views.tcl \
	  > $(VIEWS_BUILD)/logs/views_$(1)_$(2).log 2>&1 || { tail -n 20 $(VIEWS_BUILD)/logs/views_$(1)_$(2).log; exit 1; }
	grep '^views:' $(VIEWS_BUILD)/logs/views_$(1)_$(2).log
endef

$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef $(VIEW_LVS) $(MODEL_DIR)/$(DESIGN_NAME)_ss.lib &: \
  $(VIEWS_BUILD)/stamps/views.sum
	$(call views_session,slow,func,constraints/$(DESIGN_NAME).sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef $(MODEL_DIR)/$(DESIGN_NAME)_ff.lib &: $(VIEWS_BUILD)/stamps/views.sum
	$(call views_session,fast,func,constraints/$(DESIGN_NAME).sdc)

$(MODEL_DIR)/$(DESIGN_NAME)_shift_ss.lib: $(VIEWS_BUILD)/stamps/views.sum $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef
	$(call views_session,slow,shift,constraints/$(DESIGN_NAME)_shift.sdc)

$(MODEL_DIR)/$(DESIGN_NAME)_shift_ff.lib: $(VIEWS_BUILD)/stamps/views.sum $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef
	$(call views_session,fast,shift,constraints/$(DESIGN_NAME)_shift.sdc)

# Flat timing of the final database at its ports in the terms of the model, from the same SPEF
# and the same SDC as the model, one session a corner and mode. The derated figures are folded
# into the models and checked against them; the trial's, without derates, show what is left.
PORT_TIMING := $(addprefix $(VIEWS_BUILD)/reports/port_timing_,slow_func.txt fast_func.txt slow_shift.txt fast_shift.txt)
PORT_TIMING_NOMINAL := $(PORT_TIMING:.txt=_nominal.txt)

define port_timing_session
	mkdir -p $(VIEWS_BUILD)/reports $(VIEWS_BUILD)/logs
	KIT_DIR=$(KIT_DIR) DB=$(VIEWS_BUILD)/final.odb CORNER=$(1) SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef \
	  MODE_SDC=$(VIEWS_BUILD)/timing_model_$(1)_$(3).sdc DERATES=$(4) REPORT=$@ \
	  openroad -exit -no_init -threads 2 scripts/port_timing.tcl > $(VIEWS_BUILD)/logs/$(notdir $(@:.txt=.log)) 2>&1 \
	  || { tail -n 20 $(VIEWS_BUILD)/logs/$(notdir $(@:.txt=.log)); exit 1; }
	grep '^port_timing:' $(VIEWS_BUILD)/logs/$(notdir $(@:.txt=.log))
endef

$(VIEWS_BUILD)/reports/port_timing_slow_func.txt $(VIEWS_BUILD)/reports/port_timing_slow_func_nominal.txt: \
  $(MODEL_DIR)/$(DESIGN_NAME)_ss.lib scripts/port_timing.tcl flow/timing_libs.tcl
	$(call port_timing_session,slow,ss,func,$(if $(findstring nominal,$@),off,on))

$(VIEWS_BUILD)/reports/port_timing_fast_func.txt $(VIEWS_BUILD)/reports/port_timing_fast_func_nominal.txt: \
  $(MODEL_DIR)/$(DESIGN_NAME)_ff.lib scripts/port_timing.tcl flow/timing_libs.tcl
	$(call port_timing_session,fast,ff,func,$(if $(findstring nominal,$@),off,on))

$(VIEWS_BUILD)/reports/port_timing_slow_shift.txt $(VIEWS_BUILD)/reports/port_timing_slow_shift_nominal.txt: \
  $(MODEL_DIR)/$(DESIGN_NAME)_shift_ss.lib scripts/port_timing.tcl flow/timing_libs.tcl
	$(call port_timing_session,slow,ss,shift,$(if $(findstring nominal,$@),off,on))

$(VIEWS_BUILD)/reports/port_timing_fast_shift.txt $(VIEWS_BUILD)/reports/port_timing_fast_shift_nominal.txt: \
  $(MODEL_DIR)/$(DESIGN_NAME)_shift_ff.lib scripts/port_timing.tcl flow/timing_libs.tcl
	$(call port_timing_session,fast,ff,shift,$(if $(findstring nominal,$@),off,on))

# Hand-off models with the block's derates folded into their arcs, and for each an early model
# whose clock-to-output tables hold the early figure, for the chip's min analysis
FOLD_SCRIPTS := scripts/fold_derates.py scripts/check_views.py

define fold_derates
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/fold_derates.py $< $(word 2,$^) $(VIEWS_DIR)/$(DESIGN_NAME)$(1).lib $(VIEWS_DIR)/$(DESIGN_NAME)$(1)_early.lib
endef

$(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib $(VIEWS_DIR)/$(DESIGN_NAME)_ss_early.lib &: $(MODEL_DIR)/$(DESIGN_NAME)_ss.lib \
  $(VIEWS_BUILD)/reports/port_timing_slow_func.txt $(FOLD_SCRIPTS)
	$(call fold_derates,_ss)

$(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib $(VIEWS_DIR)/$(DESIGN_NAME)_ff_early.lib &: $(MODEL_DIR)/$(DESIGN_NAME)_ff.lib \
  $(VIEWS_BUILD)/reports/port_timing_fast_func.txt $(FOLD_SCRIPTS)
	$(call fold_derates,_ff)

$(VIEWS_DIR)/$(DESIGN_NAME)_shift_ss.lib $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ss_early.lib &: \
  $(MODEL_DIR)/$(DESIGN_NAME)_shift_ss.lib $(VIEWS_BUILD)/reports/port_timing_slow_shift.txt $(FOLD_SCRIPTS)
	$(call fold_derates,_shift_ss)

$(VIEWS_DIR)/$(DESIGN_NAME)_shift_ff.lib $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ff_early.lib &: \
  $(MODEL_DIR)/$(DESIGN_NAME)_shift_ff.lib $(VIEWS_BUILD)/reports/port_timing_fast_shift.txt $(FOLD_SCRIPTS)
	$(call fold_derates,_shift_ff)

# Stand-alone SDC of each corner and mode, written by write_sdc from the final database's timing
# session, which is that of make final-timing. The SDC helper takes as reference of the port
# budgets the register nearest the mean clock arrival at the session's corner, which need not be
# the same register at SS and FF.
$(VIEWS_BUILD)/stamps/view_sdc.sum: $(VIEWS_BUILD)/final.odb $(VIEWS_BUILD)/final.spef flow/view_sdc.tcl flow/corner_timing.tcl \
  flow/timing_libs.tcl constraints/$(DESIGN_NAME).sdc constraints/$(DESIGN_NAME)_shift.sdc FORCE
	$(content_stamp)

define view_sdc_session
	mkdir -p $(VIEWS_DIR) $(VIEWS_BUILD)/logs
	KIT_DIR=$(KIT_DIR) DB=$(VIEWS_BUILD)/final.odb SPEF=$(VIEWS_BUILD)/final.spef CORNER=$(1) MODE=$(2) \
	  MODE_SDC=constraints/$(3) VIEW_SDC=$@ \
	  openroad -exit -no_init -threads 2 flow/view_sdc.tcl > $(VIEWS_BUILD)/logs/view_sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(VIEWS_BUILD)/logs/view_sdc_$(1)_$(2).log; exit 1; }
	grep -E '^(view_sdc:|worst slack)' $(VIEWS_BUILD)/logs/view_sdc_$(1)_$(2).log
endef

$(VIEWS_DIR)/$(DESIGN_NAME)_ss.sdc: $(VIEWS_BUILD)/stamps/view_sdc.sum
	$(call view_sdc_session,slow,func,$(DESIGN_NAME).sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_ff.sdc: $(VIEWS_BUILD)/stamps/view_sdc.sum
	$(call view_sdc_session,fast,func,$(DESIGN_NAME).sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_shift_ss.sdc: $(VIEWS_BUILD)/stamps/view_sdc.sum
	$(call view_sdc_session,slow,shift,$(DESIGN_NAME)_shift.sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_shift_ff.sdc: $(VIEWS_BUILD)/stamps/view_sdc.sum
	$(call view_sdc_session,fast,shift,$(DESIGN_NAME)_shift.sdc)

# GDS and the timing netlist
$(VIEW_COPIES): $(VIEWS_DIR)/%: $(VIEWS_BUILD)/%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The views alone in sta: netlist, SPEF and stand-alone SDC on the kit's Liberty, one session
# a corner and mode, against make final-timing
SDC_TIMING := $(addprefix $(VIEWS_BUILD)/reports/view_sdc_timing_,slow_func.txt fast_func.txt slow_shift.txt fast_shift.txt)

define sdc_timing_session
	mkdir -p $(VIEWS_BUILD)/reports
	KIT_DIR=$(KIT_DIR) CORNER=$(1) DESIGN=$(DESIGN_NAME) NETLIST=$(VIEWS_DIR)/final.v VIEW_SDC=$(VIEWS_DIR)/$(3) \
	  SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef COPY_DIR=$(VIEWS_BUILD)/timing_lib \
	  sta -no_init -no_splash -threads 2 -exit scripts/sdc_timing.tcl > $@ 2>&1 || { tail -n 20 $@; exit 1; }
endef

$(VIEWS_BUILD)/reports/view_sdc_timing_slow_func.txt: $(VIEWS_DIR)/$(DESIGN_NAME)_ss.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef \
  $(VIEWS_DIR)/final.v scripts/sdc_timing.tcl flow/timing_libs.tcl
	$(call sdc_timing_session,slow,ss,$(DESIGN_NAME)_ss.sdc)

$(VIEWS_BUILD)/reports/view_sdc_timing_fast_func.txt: $(VIEWS_DIR)/$(DESIGN_NAME)_ff.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef \
  $(VIEWS_DIR)/final.v scripts/sdc_timing.tcl flow/timing_libs.tcl
	$(call sdc_timing_session,fast,ff,$(DESIGN_NAME)_ff.sdc)

$(VIEWS_BUILD)/reports/view_sdc_timing_slow_shift.txt: $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ss.sdc \
  $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef $(VIEWS_DIR)/final.v scripts/sdc_timing.tcl flow/timing_libs.tcl
	$(call sdc_timing_session,slow,ss,$(DESIGN_NAME)_shift_ss.sdc)

$(VIEWS_BUILD)/reports/view_sdc_timing_fast_shift.txt: $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ff.sdc \
  $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef $(VIEWS_DIR)/final.v scripts/sdc_timing.tcl flow/timing_libs.tcl
	$(call sdc_timing_session,fast,ff,$(DESIGN_NAME)_shift_ff.sdc)

# Instances of the final database for the LVS netlist's check
$(VIEWS_BUILD)/reports/final_instances.txt: $(VIEWS_BUILD)/final.odb scripts/db_instances.tcl
	mkdir -p $(VIEWS_BUILD)/reports $(VIEWS_BUILD)/logs
	DB=$< REPORT=$@ openroad -exit -no_init -threads 2 scripts/db_instances.tcl > $(VIEWS_BUILD)/logs/db_instances.log 2>&1 \
	  || { tail -n 20 $(VIEWS_BUILD)/logs/db_instances.log; exit 1; }
	grep '^db_instances:' $(VIEWS_BUILD)/logs/db_instances.log

# Every check runs, and the target fails if any did
views-check: $(PORT_TIMING) $(CHECKED) $(SDC_TIMING) $(VIEW_LVS) $(VIEWS_DIR)/final.v $(VIEWS_BUILD)/reports/final_instances.txt
	status=0; \
	DESIGN=$(DESIGN_NAME) MODELS="$(sort $(CHECKED))" sta -no_init -no_splash -exit scripts/model_read.tcl 2>&1 \
	  | grep -E '^(model_read|Error)'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(PYTHON) scripts/check_views.py models \
	  slow/func $(call checked_model,_ss) $(call checked_early,_ss) $(VIEWS_BUILD)/reports/port_timing_slow_func.txt \
	  fast/func $(call checked_model,_ff) $(call checked_early,_ff) $(VIEWS_BUILD)/reports/port_timing_fast_func.txt \
	  slow/shift $(call checked_model,_shift_ss) $(call checked_early,_shift_ss) \
	    $(VIEWS_BUILD)/reports/port_timing_slow_shift.txt \
	  fast/shift $(call checked_model,_shift_ff) $(call checked_early,_shift_ff) \
	    $(VIEWS_BUILD)/reports/port_timing_fast_shift.txt \
	  || status=1; \
	$(PYTHON) scripts/check_views.py sdc \
	  slow/func $(VIEWS_DIR)/$(DESIGN_NAME)_ss.sdc $(VIEWS_BUILD)/reports/view_sdc_timing_slow_func.txt \
	    $(VIEWS_BUILD)/reports/final_timing_slow_func.txt \
	  fast/func $(VIEWS_DIR)/$(DESIGN_NAME)_ff.sdc $(VIEWS_BUILD)/reports/view_sdc_timing_fast_func.txt \
	    $(VIEWS_BUILD)/reports/final_timing_fast_func.txt \
	  slow/shift $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ss.sdc $(VIEWS_BUILD)/reports/view_sdc_timing_slow_shift.txt \
	    $(VIEWS_BUILD)/reports/final_timing_slow_shift.txt \
	  fast/shift $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ff.sdc $(VIEWS_BUILD)/reports/view_sdc_timing_fast_shift.txt \
	    $(VIEWS_BUILD)/reports/final_timing_fast_shift.txt \
	  || status=1; \
	$(PYTHON) scripts/check_views.py lvs $(VIEW_LVS) $(VIEWS_DIR)/final.v $(VIEWS_BUILD)/reports/final_instances.txt \
	  || status=1; \
	exit $$status

# The models as written against flat timing without the derates. The late figures should
# match, and the early clock to output shows what one table costs min analysis before derates.
views-trial: $(PORT_TIMING_NOMINAL)
	$(PYTHON) scripts/check_views.py models --late \
	  slow/func $(MODEL_DIR)/$(DESIGN_NAME)_ss.lib $(MODEL_DIR)/$(DESIGN_NAME)_ss.lib \
	    $(VIEWS_BUILD)/reports/port_timing_slow_func_nominal.txt \
	  fast/func $(MODEL_DIR)/$(DESIGN_NAME)_ff.lib $(MODEL_DIR)/$(DESIGN_NAME)_ff.lib \
	    $(VIEWS_BUILD)/reports/port_timing_fast_func_nominal.txt \
	  slow/shift $(MODEL_DIR)/$(DESIGN_NAME)_shift_ss.lib $(MODEL_DIR)/$(DESIGN_NAME)_shift_ss.lib \
	    $(VIEWS_BUILD)/reports/port_timing_slow_shift_nominal.txt \
	  fast/shift $(MODEL_DIR)/$(DESIGN_NAME)_shift_ff.lib $(MODEL_DIR)/$(DESIGN_NAME)_shift_ff.lib \
	    $(VIEWS_BUILD)/reports/port_timing_fast_shift_nominal.txt
