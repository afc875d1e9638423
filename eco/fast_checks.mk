# Release 1.5 views and project checks
# The same views, checks and records as release 1.2's (eco/margin.mk), on
# release 1.5's layout, timed with flow/recon.fast.sdc first. The bus plan
# of release 1.5 is written by release 1.2's rule (tools/bus_plan_rows.py)
# from release 1.5's own measured table, and checked bit by bit.
# eco/fast.mk includes this file.
FAST_VIEWS_KEPT ?= views/fast
FAST_CHECKS     ?= $(FAST_BUILD)/checks
# The macros' allowance for IR analysis that sign-off adds to its power figure:
# 4 mW for each of the ten 256x128 and six 64x256 macros, 2 mW for each of the
# two 128x64 ([power] macro_mw of signoff/recon_fast.limits.toml)
FAST_MACRO_ALLOWANCE_MW := 68
FAST_CHECK_NAMES := utilisation slvt_share scan_chains scan_flush x_after_reset idle_power bus_plan_margin clock_groups
FAST_CHECK_VARS   = CHECK_NAMES="$(FAST_CHECK_NAMES)" CHECK_DEF=$(FAST_BUILD)/recon.def \
  CHECK_SYNTH=$(FAST_BUILD)/synth/recon.v CHECK_DESIGN=eco/fast/design.json CHECKS_OUT=$(FAST_CHECKS) \
  CHECK_SDC="$(FAST_SDC)" CHECK_SPARES=1000 BUS_MARGIN_BUILD=$(FAST_BUILD) BUS_MARGIN_SDC="$(FAST_SDC)" \
  BUS_MARGIN_PLAN=checks/bus_plan_fast.csv BUS_MARGIN_TABLE=runs/bus_plan_fast.csv \
  IDLE_EXTRA="--macro-allowance-mw $(FAST_MACRO_ALLOWANCE_MW)"

.PHONY: fast-views fast-views-copy fast-checks fast-checks-bad fast-latency \
  fast-check-power-sources fast-hold-census fast-sram-slack fast-spares check-fast-spares \
  fast-picture fast-pins check-fast-pins

# Hand-off views, built and compared as for release 1.2
fast-views: fast
	@$(MAKE) --no-print-directory -f flow/views.mk views-build views-check BUILD=$(FAST_BUILD) \
	  SDC_FIRST=flow/recon.fast.sdc THREADS=4 PYTHON_EXE=$(PYTHON_EXE)

# Copy the built LEF, Liberty, SDC, pins view and spare list into the
# committed folder; signoff/recon_fast.views.toml holds them equal
fast-views-copy: fast-views fast-spares
	@mkdir -p $(FAST_VIEWS_KEPT)
	cp $(FAST_BUILD)/views/recon.lef $(FAST_BUILD)/views/recon_*.lib $(FAST_BUILD)/views/recon_*_*.sdc \
	  $(FAST_BUILD)/views/recon_pins.def $(FAST_BUILD)/views/recon_spares.csv $(FAST_VIEWS_KEPT)/

# Every check of checks/checks.mk on the new layout
fast-checks: fast-synth
	@$(MAKE) --no-print-directory checks $(FAST_CHECK_VARS)

# The same checks on their bad inputs, each seen to fail
fast-checks-bad: fast-synth
	@$(MAKE) --no-print-directory checks-bad $(FAST_CHECK_VARS)

# The latency monitor on the patched RTL and the new layout's netlists
fast-latency: fast-synth
	@$(MAKE) --no-print-directory latency LATENCY_DESIGN=eco/fast/design.json LATENCY_SYNTH=$(FAST_BUILD)/synth/recon.v \
	  LATENCY_FINAL=$(FAST_BUILD)/recon.final.v LATENCY_OUT=$(FAST_BUILD)/latency

# The committed feed points must be the new layout's grid
fast-check-power-sources: THREADS = 4
fast-check-power-sources:
	@BUILD=$(FAST_BUILD) $(STAGE) power_sources $(FAST_BUILD)/power_sources.toml "$(FAST_BUILD)/3_pdn.odb flow/power_sources.tcl" \
	  $(PNR_RUN) flow/power_sources.tcl
	@cmp -s $(FAST_BUILD)/power_sources.toml signoff/recon.power.toml \
	  && echo "fast-check-power-sources: signoff/recon.power.toml matches the grid of $(FAST_BUILD)" \
	  || { echo "fast-check-power-sources: FAIL: signoff/recon.power.toml differs from the grid of $(FAST_BUILD)"; exit 1; }

# Hold buffers by stage, mode and class on the new layout
fast-hold-census:
	@$(MAKE) --no-print-directory hold-census BUILD=$(FAST_BUILD) CENSUS_RUN='$(CENSUS_RUN)'

# SRAM read and write slack at SS and hold at FF, with the 45% derate and the
# SRAM hold checks 45% longer
fast-sram-slack:
	@$(MAKE) --no-print-directory margin-sram-slack SRAM_SLACK_DEF=$(FAST_BUILD)/recon.def \
	  SRAM_SLACK_SPEF=$(FAST_BUILD)/views/recon_CORNER.spef SRAM_SLACK_OUT=$(FAST_BUILD)/sram_slack MARGIN_SDC="$(FAST_SDC)"

# The spare cells' list for the integration notes
fast-spares: fast
	@mkdir -p $(FAST_BUILD)/views
	$(PYTHON_EXE) flow/spares_list.py $(FAST_BUILD)/recon.def --out $(FAST_BUILD)/views/recon_spares.csv

# The committed list must be the layout's
check-fast-spares: fast-spares
	@cmp -s $(FAST_BUILD)/views/recon_spares.csv $(FAST_VIEWS_KEPT)/recon_spares.csv \
	  && echo "check-fast-spares: $(FAST_VIEWS_KEPT)/recon_spares.csv matches the layout" \
	  || { echo "check-fast-spares: FAIL: $(FAST_VIEWS_KEPT)/recon_spares.csv differs from the layout (make fast-views-copy)"; exit 1; }

# README picture of release 1.5's routed layout: make fast-picture PICTURE_RUN='run 47'
fast-picture: fast
	$(PYTHON_EXE) flow/picture.py $(FAST_BUILD)/recon.def doc/layout.png "$(PICTURE_RUN)"
