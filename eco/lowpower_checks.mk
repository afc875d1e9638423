# Release 1.4 views and project checks
# The same views, checks and records as release 1.2's (eco/margin.mk), on
# release 1.4's layout, timed with flow/recon.lowpower.sdc first. The bus plan
# of release 1.4 is written by release 1.2's rule (tools/bus_plan_rows.py)
# from release 1.4's own measured table, and checked bit by bit.
# eco/lowpower.mk includes this file.
LP_VIEWS_KEPT ?= views/lowpower
LP_CHECKS     ?= $(LP_BUILD)/checks
# The macros' allowance for IR analysis that sign-off adds to its power figure:
# 4 mW for each of the ten 256x128 and six 64x256 macros, 2 mW for each of the
# two 128x64 ([power] macro_mw of signoff/recon_lowpower.limits.toml)
LP_MACRO_ALLOWANCE_MW := 68
LP_CHECK_NAMES := utilisation slvt_share scan_chains scan_flush x_after_reset idle_power bus_plan_margin clock_groups
LP_CHECK_VARS   = CHECK_NAMES="$(LP_CHECK_NAMES)" CHECK_DEF=$(LP_BUILD)/recon.def \
  CHECK_SYNTH=$(LP_BUILD)/synth/recon.v CHECK_DESIGN=eco/lowpower/design.json CHECKS_OUT=$(LP_CHECKS) \
  CHECK_SDC="$(LP_SDC)" CHECK_SPARES=1000 BUS_MARGIN_BUILD=$(LP_BUILD) BUS_MARGIN_SDC="$(LP_SDC)" \
  BUS_MARGIN_PLAN=checks/bus_plan_lowpower.csv BUS_MARGIN_TABLE=runs/bus_plan_lowpower.csv \
  IDLE_EXTRA="--macro-allowance-mw $(LP_MACRO_ALLOWANCE_MW)"

.PHONY: lowpower-views lowpower-views-copy lowpower-checks lowpower-checks-bad lowpower-latency \
  lowpower-check-power-sources lowpower-hold-census lowpower-sram-slack lowpower-spares check-lowpower-spares \
  lowpower-picture lowpower-pins check-lowpower-pins

# Hand-off views, built and compared as for release 1.2
lowpower-views: lowpower
	@$(MAKE) --no-print-directory -f flow/views.mk views-build views-check BUILD=$(LP_BUILD) \
	  SDC_FIRST=flow/recon.lowpower.sdc THREADS=4 PYTHON_EXE=$(PYTHON_EXE)

# Copy the built LEF, Liberty, SDC, pins view and spare list into the
# committed folder; signoff/recon_lowpower.views.toml holds them equal
lowpower-views-copy: lowpower-views lowpower-spares
	@mkdir -p $(LP_VIEWS_KEPT)
	cp $(LP_BUILD)/views/recon.lef $(LP_BUILD)/views/recon_*.lib $(LP_BUILD)/views/recon_*_*.sdc \
	  $(LP_BUILD)/views/recon_pins.def $(LP_BUILD)/views/recon_spares.csv $(LP_VIEWS_KEPT)/

# Every check of checks/checks.mk on the new layout
lowpower-checks: lowpower-synth
	@$(MAKE) --no-print-directory checks $(LP_CHECK_VARS)

# The same checks on their bad inputs, each seen to fail
lowpower-checks-bad: lowpower-synth
	@$(MAKE) --no-print-directory checks-bad $(LP_CHECK_VARS)

# The latency monitor on the patched RTL and the new layout's netlists
lowpower-latency: lowpower-synth
	@$(MAKE) --no-print-directory latency LATENCY_DESIGN=eco/lowpower/design.json LATENCY_SYNTH=$(LP_BUILD)/synth/recon.v \
	  LATENCY_FINAL=$(LP_BUILD)/recon.final.v LATENCY_OUT=$(LP_BUILD)/latency

# The committed feed points must be the new layout's grid
lowpower-check-power-sources: THREADS = 4
lowpower-check-power-sources:
	@BUILD=$(LP_BUILD) $(STAGE) power_sources $(LP_BUILD)/power_sources.toml "$(LP_BUILD)/3_pdn.odb flow/power_sources.tcl" \
	  $(PNR_RUN) flow/power_sources.tcl
	@cmp -s $(LP_BUILD)/power_sources.toml signoff/recon.power.toml \
	  && echo "lowpower-check-power-sources: signoff/recon.power.toml matches the grid of $(LP_BUILD)" \
	  || { echo "lowpower-check-power-sources: FAIL: signoff/recon.power.toml differs from the grid of $(LP_BUILD)"; exit 1; }

# Hold buffers by stage, mode and class on the new layout
lowpower-hold-census:
	@$(MAKE) --no-print-directory hold-census BUILD=$(LP_BUILD) CENSUS_RUN='$(CENSUS_RUN)'

# SRAM read and write slack at SS and hold at FF, with the 45% derate and the
# SRAM hold checks 45% longer
lowpower-sram-slack:
	@$(MAKE) --no-print-directory margin-sram-slack SRAM_SLACK_DEF=$(LP_BUILD)/recon.def \
	  SRAM_SLACK_SPEF=$(LP_BUILD)/views/recon_CORNER.spef SRAM_SLACK_OUT=$(LP_BUILD)/sram_slack MARGIN_SDC="$(LP_SDC)"

# The spare cells' list for the integration notes
lowpower-spares: lowpower
	@mkdir -p $(LP_BUILD)/views
	$(PYTHON_EXE) flow/spares_list.py $(LP_BUILD)/recon.def --out $(LP_BUILD)/views/recon_spares.csv

# The committed list must be the layout's
check-lowpower-spares: lowpower-spares
	@cmp -s $(LP_BUILD)/views/recon_spares.csv $(LP_VIEWS_KEPT)/recon_spares.csv \
	  && echo "check-lowpower-spares: $(LP_VIEWS_KEPT)/recon_spares.csv matches the layout" \
	  || { echo "check-lowpower-spares: FAIL: $(LP_VIEWS_KEPT)/recon_spares.csv differs from the layout (make lowpower-views-copy)"; exit 1; }

# README picture of release 1.4's routed layout: make lowpower-picture PICTURE_RUN='run 47'
lowpower-picture: lowpower
	$(PYTHON_EXE) flow/picture.py $(LP_BUILD)/recon.def doc/layout.png "$(PICTURE_RUN)"
