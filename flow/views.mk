# Hand-off views and their comparisons
# The top Makefile's views target runs this file; make -f flow/views.mk
# views-build views-check BUILD=FOLDER runs it on another build folder.
# VIEW_DB is the routed database that the DEF and GDS were written from, the
# ECO stage's. VIEW_SIGNOFF names a sign-off run's folder, whose reference
# registers and parasitics the views are also compared with.
ifndef PNR_RUN
include tools/tools.mk
endif
BUILD       ?= build/recon
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
VIEW_DB     ?= $(BUILD)/8_eco.odb
VIEW_DEF    ?= $(BUILD)/recon.def
VIEW_GDS    ?= $(BUILD)/recon.gds
VIEWS       := $(BUILD)/views
VIEW_CHECK  := $(BUILD)/views_check
VIEW_LOGS   := $(BUILD)/logs
VIEW_SDC    := flow/setup.tcl $(SDC_FIRST) flow/recon.func.sdc flow/recon.shift.sdc flow/recon.crossings.sdc
VIEW_SIGNOFF ?=
VIEW_CASES  := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))
export FLOW_HOME BUILD VIEW_DB VIEW_DEF SDC_FIRST

.PHONY: views-build views-check views-bad

views-build: $(VIEWS)/recon.gds $(VIEWS)/recon.lef $(VIEWS)/recon.v $(VIEWS)/recon_pins.def \
  $(foreach corner,ss tt ff,$(VIEWS)/recon_$(corner).spef $(VIEWS)/recon_$(corner).lib) \
  $(foreach case,$(VIEW_CASES),$(VIEWS)/recon_$(case).sdc)

# Run one session into its log; a failed run leaves no output behind
# $(call view_run,NAME,OUTPUTS,COMMAND)
define view_run
	@mkdir -p $(VIEWS) $(VIEW_CHECK) $(VIEW_LOGS)
	@echo "views: $(1), log $(VIEW_LOGS)/$(1).log"
	@$(3) > $(VIEW_LOGS)/$(1).log 2>&1 || { rm -f $(2); tail -20 $(VIEW_LOGS)/$(1).log; echo "views: $(1) FAILED"; exit 1; }
endef

# Parasitics from the DEF, one extraction for the three corners
$(VIEWS)/recon_ss.spef $(VIEWS)/recon_tt.spef $(VIEWS)/recon_ff.spef &: $(VIEW_DEF) flow/views_spef.tcl
	$(call view_run,views_spef,$(VIEWS)/recon_ss.spef $(VIEWS)/recon_tt.spef $(VIEWS)/recon_ff.spef,$(OPENROAD_RUN) flow/views_spef.tcl)

# Standalone constraints by mode and corner, with the facts they must give again
$(VIEWS)/recon_func_%.sdc $(VIEW_CHECK)/sdc_func_%.flow.tsv: $(VIEWS)/recon_%.spef flow/views_sdc.tcl flow/views_facts.tcl flow/views_stamp.tcl $(VIEW_SDC)
	$(call view_run,views_sdc_func_$*,$(VIEWS)/recon_func_$*.sdc $(VIEW_CHECK)/sdc_func_$*.flow.tsv,VIEW_MODE=func VIEW_CORNER=$* $(PNR_RUN) flow/views_sdc.tcl)

$(VIEWS)/recon_shift_%.sdc $(VIEW_CHECK)/sdc_shift_%.flow.tsv: $(VIEWS)/recon_%.spef flow/views_sdc.tcl flow/views_facts.tcl flow/views_stamp.tcl $(VIEW_SDC)
	$(call view_run,views_sdc_shift_$*,$(VIEWS)/recon_shift_$*.sdc $(VIEW_CHECK)/sdc_shift_$*.flow.tsv,VIEW_MODE=shift VIEW_CORNER=$* $(PNR_RUN) flow/views_sdc.tcl)

# Timing models from the functional constraints, one corner a session
$(VIEWS)/recon_%.lib $(VIEW_CHECK)/ports_%.rpt: $(VIEWS)/recon_%.spef $(VIEWS)/recon_func_%.sdc $(VIEW_CHECK)/sdc_func_%.flow.tsv \
  flow/views.tcl flow/views_stamp.tcl flow/setup.tcl
	$(call view_run,views_$*,$(VIEWS)/recon_$*.lib $(VIEW_CHECK)/ports_$*.rpt,VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl)

# Abstract, netlist and the database's instance count
$(VIEWS)/recon.lef $(VIEWS)/recon.v $(VIEW_CHECK)/masters.tsv &: $(VIEW_DB) flow/views_abstract.tcl flow/views_stamp.tcl flow/setup.tcl
	$(call view_run,views_abstract,$(VIEWS)/recon.lef $(VIEWS)/recon.v $(VIEW_CHECK)/masters.tsv,$(PNR_RUN) flow/views_abstract.tcl)

# Outline, macros and pins, for chip integration and a later release's frozen check
$(VIEWS)/recon_pins.def: $(VIEW_DEF) flow/pins_def.py
	@mkdir -p $(VIEWS)
	$(PYTHON_EXE) flow/pins_def.py $< $@

# Layout as streamed
$(VIEWS)/recon.gds: $(VIEW_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

# Read each written SDC in a fresh session
$(VIEW_CHECK)/sdc_%.fresh.tsv: $(VIEWS)/recon_%.sdc $(VIEW_CHECK)/sdc_%.flow.tsv flow/views_sdc_check.tcl flow/views_facts.tcl
	$(call view_run,views_sdc_check_$*,$@,VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  VIEW_SDC=$< VIEW_LABEL=fresh $(PNR_RUN) flow/views_sdc_check.tcl)

# Compare the views with the block's timing and layout
views-check: views-build $(VIEW_CHECK)/masters.tsv $(foreach corner,ss tt ff,$(VIEW_CHECK)/ports_$(corner).rpt) \
  $(foreach case,$(VIEW_CASES),$(VIEW_CHECK)/sdc_$(case).flow.tsv $(VIEW_CHECK)/sdc_$(case).fresh.tsv)
	$(PYTHON_EXE) flow/views_compare.py --build $(BUILD) $(if $(VIEW_SIGNOFF),--signoff $(VIEW_SIGNOFF))

# The comparison must fail on a LEF with one pin moved and on constraints
# without one exception
views-bad: views-build
	@mkdir -p $(VIEW_CHECK)/bad
	$(PYTHON_EXE) flow/views_bad.py move-pin $(VIEWS)/recon.lef $(VIEW_CHECK)/bad/recon.lef ent_valid
	@if $(PYTHON_EXE) flow/views_compare.py --build $(BUILD) --only layout --lef $(VIEW_CHECK)/bad/recon.lef \
	  --out $(VIEW_CHECK)/bad/compare_lef.txt > $(VIEW_LOGS)/views_bad_lef.log 2>&1; then \
	  echo "views-bad: the comparison passed a LEF with a moved pin"; exit 1; fi
	@grep -E "^FAIL pins: .*ent_valid" $(VIEW_CHECK)/bad/compare_lef.txt || { tail -5 $(VIEW_LOGS)/views_bad_lef.log; \
	  echo "views-bad: the LEF comparison failed, but not on the moved pin"; exit 1; }
	$(PYTHON_EXE) flow/views_bad.py drop-exception $(VIEWS)/recon_func_tt.sdc $(VIEW_CHECK)/bad/recon_func_tt.sdc
	$(call view_run,views_sdc_check_bad,$(VIEW_CHECK)/sdc_func_tt.bad.tsv,VIEW_MODE=func VIEW_CORNER=tt \
	  VIEW_SDC=$(VIEW_CHECK)/bad/recon_func_tt.sdc VIEW_LABEL=bad $(PNR_RUN) flow/views_sdc_check.tcl)
	@if $(PYTHON_EXE) flow/views_compare.py --build $(BUILD) --only sdc --cases func_tt --sdc-label bad \
	  --out $(VIEW_CHECK)/bad/compare_sdc.txt > $(VIEW_LOGS)/views_bad_sdc.log 2>&1; then \
	  echo "views-bad: the comparison passed constraints without an exception"; exit 1; fi
	@grep -E "^FAIL sdc func tt: exceptions" $(VIEW_CHECK)/bad/compare_sdc.txt || { tail -5 $(VIEW_LOGS)/views_bad_sdc.log; \
	  echo "views-bad: the constraint comparison failed, but not on the exceptions"; exit 1; }
	@echo "views-bad: both bad inputs rejected as they should"
