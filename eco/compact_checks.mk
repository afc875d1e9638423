# Release 1.6 views and project checks
# The same views, checks and records as release 1.5's (eco/fast_checks.mk), on
# release 1.6's layout, timed with flow/recon.fast.sdc first. The bus plan
# of release 1.6 is written by release 1.2's rule (tools/bus_plan_rows.py)
# from release 1.6's own measured table, and checked bit by bit, with a third
# of the new die's width (118.8 um) as the bound. Utilisation is judged
# against 65% +- 2, the outline's own target.
# eco/compact.mk includes this file.
COMPACT_VIEWS_KEPT ?= views/compact
# Release 1.6's constraints are release 1.5's: clk at 900 ps, the 45% SRAM
# derate and the SRAM hold checks (flow/recon.fast.sdc first), with
# flow/recon.hresetn.sdc ahead of them (hresetn rises synchronously to hclk).
# Without them the checks took their own defaults, clk at 1,000 ps and no
# derate: the first release runs' bus table read the u_cb1 read at +207.1 ps
# where sign-off gives +30.8 ps.
COMPACT_SDC := flow/recon.hresetn.sdc $(FAST_SDC)
COMPACT_CHECKS     ?= $(COMPACT_BUILD)/checks
# The macros' allowance for IR analysis that sign-off adds to its power figure:
# 4 mW for each of the ten 256x128 and six 64x256 macros, 2 mW for each of the
# two 128x64 ([power] macro_mw of signoff/recon_compact.limits.toml)
COMPACT_MACRO_ALLOWANCE_MW := 68
COMPACT_CHECK_NAMES := utilisation slvt_share scan_chains scan_flush x_after_reset idle_power bus_plan_margin clock_groups
COMPACT_CHECK_VARS   = CHECK_NAMES="$(COMPACT_CHECK_NAMES)" CHECK_DEF=$(COMPACT_BUILD)/recon.def \
  CHECK_SYNTH=$(COMPACT_BUILD)/synth/recon.v CHECK_DESIGN=eco/compact/design.json CHECKS_OUT=$(COMPACT_CHECKS) \
  CHECK_SDC="$(COMPACT_SDC)" CHECK_SPARES=1000 CHECK_UTIL_TARGET=65 BUS_MARGIN_BUILD=$(COMPACT_BUILD) BUS_MARGIN_SDC="$(COMPACT_SDC)" \
  BUS_MARGIN_PLAN=checks/bus_plan_compact.csv BUS_MARGIN_TABLE=runs/bus_plan_compact.csv \
  IDLE_EXTRA="--macro-allowance-mw $(COMPACT_MACRO_ALLOWANCE_MW)"

.PHONY: compact-views compact-views-copy compact-checks compact-checks-bad compact-latency \
  compact-check-power-sources compact-hold-census compact-sram-slack compact-spares check-compact-spares \
  compact-picture check-compact-pins check-compact-pins-bad compact-power-sources

# Hand-off views, built and compared as for release 1.2
compact-views: compact
	@$(MAKE) --no-print-directory -f flow/views.mk views-build views-check BUILD=$(COMPACT_BUILD) \
	  SDC_FIRST="$(COMPACT_SDC_FIRST)" THREADS=4 PYTHON_EXE=$(PYTHON_EXE)

# Copy the built LEF, Liberty, SDC, pins view and spare list into the
# committed folder; signoff/recon_compact.views.toml holds them equal
compact-views-copy: compact-views compact-spares
	@mkdir -p $(COMPACT_VIEWS_KEPT)
	cp $(COMPACT_BUILD)/views/recon.lef $(COMPACT_BUILD)/views/recon_*.lib $(COMPACT_BUILD)/views/recon_*_*.sdc \
	  $(COMPACT_BUILD)/views/recon_pins.def $(COMPACT_BUILD)/views/recon_spares.csv $(COMPACT_VIEWS_KEPT)/

# Every check of checks/checks.mk on the new layout
compact-checks: compact-source compact-synth
	@$(MAKE) --no-print-directory checks $(COMPACT_CHECK_VARS)

# The same checks on their bad inputs, each seen to fail
compact-checks-bad: compact-source compact-synth
	@$(MAKE) --no-print-directory checks-bad $(COMPACT_CHECK_VARS)

# The latency monitor on the patched RTL and the new layout's netlists
compact-latency: compact-source compact-synth
	@$(MAKE) --no-print-directory latency LATENCY_DESIGN=eco/compact/design.json LATENCY_SYNTH=$(COMPACT_BUILD)/synth/recon.v \
	  LATENCY_FINAL=$(COMPACT_BUILD)/recon.final.v LATENCY_OUT=$(COMPACT_BUILD)/latency

# IR feed points of release 1.6's grid: signoff/recon_compact.power.toml is
# generated here
compact-power-sources: THREADS = 4
compact-power-sources:
	@BUILD=$(COMPACT_BUILD) $(STAGE) power_sources $(COMPACT_BUILD)/power_sources.toml "$(COMPACT_BUILD)/3_pdn.odb flow/power_sources.tcl" \
	  env POWER_SOURCES_TARGET=compact-power-sources $(PNR_RUN) flow/power_sources.tcl
	cp $(COMPACT_BUILD)/power_sources.toml signoff/recon_compact.power.toml

# The committed feed points must be the new layout's grid
compact-check-power-sources: THREADS = 4
compact-check-power-sources:
	@BUILD=$(COMPACT_BUILD) $(STAGE) power_sources $(COMPACT_BUILD)/power_sources.toml "$(COMPACT_BUILD)/3_pdn.odb flow/power_sources.tcl" \
	  env POWER_SOURCES_TARGET=compact-power-sources $(PNR_RUN) flow/power_sources.tcl
	@cmp -s $(COMPACT_BUILD)/power_sources.toml signoff/recon_compact.power.toml \
	  && echo "compact-check-power-sources: signoff/recon_compact.power.toml matches the grid of $(COMPACT_BUILD)" \
	  || { echo "compact-check-power-sources: FAIL: signoff/recon_compact.power.toml differs from the grid of $(COMPACT_BUILD)"; exit 1; }

# Hold buffers by stage, mode and class on the new layout
compact-hold-census:
	@$(MAKE) --no-print-directory hold-census BUILD=$(COMPACT_BUILD) CENSUS_RUN='$(CENSUS_RUN)'

# SRAM read and write slack at SS and hold at FF, with the 45% derate and the
# SRAM hold checks 45% longer
compact-sram-slack:
	@$(MAKE) --no-print-directory margin-sram-slack SRAM_SLACK_DEF=$(COMPACT_BUILD)/recon.def \
	  SRAM_SLACK_SPEF=$(COMPACT_BUILD)/views/recon_CORNER.spef SRAM_SLACK_OUT=$(COMPACT_BUILD)/sram_slack MARGIN_SDC="$(COMPACT_SDC)"

# The spare cells' list for the integration notes
compact-spares: compact
	@mkdir -p $(COMPACT_BUILD)/views
	$(PYTHON_EXE) flow/spares_list.py $(COMPACT_BUILD)/recon.def --out $(COMPACT_BUILD)/views/recon_spares.csv

# The committed list must be the layout's
check-compact-spares: compact-spares
	@cmp -s $(COMPACT_BUILD)/views/recon_spares.csv $(COMPACT_VIEWS_KEPT)/recon_spares.csv \
	  && echo "check-compact-spares: $(COMPACT_VIEWS_KEPT)/recon_spares.csv matches the layout" \
	  || { echo "check-compact-spares: FAIL: $(COMPACT_VIEWS_KEPT)/recon_spares.csv differs from the layout (make compact-views-copy)"; exit 1; }

# README picture of release 1.6's routed layout: make compact-picture PICTURE_RUN='run 69'
compact-picture: compact
	$(PYTHON_EXE) flow/picture.py $(COMPACT_BUILD)/recon.def doc/layout.png "$(PICTURE_RUN)"

# West and east pins at release 1.5's y, layer and shape, north pins in
# release 1.5's order (tools/pins_kept.py); sign-off's [frozen] check judges
# ports and pin order
check-compact-pins: compact
	$(PYTHON_EXE) tools/pins_kept.py views/eco2/recon_pins.def $(COMPACT_BUILD)/recon.def

# The same check on two bad copies of the layout's DEF: pix_data[0] 0.27 um
# higher, and the first two north pins swapped; each must fail
check-compact-pins-bad: compact
	@mkdir -p $(COMPACT_CHECKS)/bad
	@awk '/^    - pix_data\[0\] /{hit=1} hit && /PLACED/ {sub(/[0-9]+ \) N ;/, $$(NF-3)+270 " ) N ;"); hit=0} {print}' \
	  $(COMPACT_BUILD)/recon.def > $(COMPACT_CHECKS)/bad/pins_east.def
	@! cmp -s $(COMPACT_BUILD)/recon.def $(COMPACT_CHECKS)/bad/pins_east.def || { echo "check-compact-pins-bad: the east copy is not damaged"; exit 1; }
	@if $(PYTHON_EXE) tools/pins_kept.py views/eco2/recon_pins.def $(COMPACT_CHECKS)/bad/pins_east.def > $(COMPACT_CHECKS)/bad/pins_east.log; then \
	  echo "check-compact-pins-bad: the check passed a moved east pin"; exit 1; fi
	@grep -q "FAIL pins_kept: pix_data\[0\] (east)" $(COMPACT_CHECKS)/bad/pins_east.log && echo "check-compact-pins-bad: moved east pin rejected as it should"
	@$(PYTHON_EXE) tools/pins_swap_north.py $(COMPACT_BUILD)/recon.def $(COMPACT_CHECKS)/bad/pins_north.def
	@if $(PYTHON_EXE) tools/pins_kept.py views/eco2/recon_pins.def $(COMPACT_CHECKS)/bad/pins_north.def > $(COMPACT_CHECKS)/bad/pins_north.log; then \
	  echo "check-compact-pins-bad: the check passed swapped north pins"; exit 1; fi
	@grep -q "north pins' order" $(COMPACT_CHECKS)/bad/pins_north.log && echo "check-compact-pins-bad: swapped north pins rejected as it should"

# Floorplan and scan targets on release 1.6's placed design (tests/flow_check.tcl
# with release 1.6's utilisation, die area and height), and its bad copies:
# a line store turned, a pixel pin moved west and a chain cut; the die 20 um
# wider
COMPACT_FLOW_CHECK := FLOW_CHECK_UTIL=65 FLOW_CHECK_DIE_MAX=64000 FLOW_CHECK_DIE_HEIGHT=179.28
.PHONY: compact-flow-check compact-flow-check-bad compact-early compact-restitch-bad
compact-flow-check: compact-place
	FLOW_CHECK_DB=$(COMPACT_BUILD)/4_place.odb $(COMPACT_FLOW_CHECK) $(PNR_RUN) tests/flow_check.tcl

compact-flow-check-bad: compact-place
	FLOW_CHECK_BUILD=$(COMPACT_BUILD) $(PNR_RUN) tests/flow_check_bad.tcl
	@if FLOW_CHECK_DB=$(COMPACT_BUILD)/flow_check_bad.odb $(COMPACT_FLOW_CHECK) $(PNR_RUN) tests/flow_check.tcl > $(COMPACT_BUILD)/logs/flow_check_bad.log 2>&1; then \
	  echo "compact-flow-check-bad: the check passed a damaged design"; exit 1; fi
	@grep -c "FAIL" $(COMPACT_BUILD)/logs/flow_check_bad.log | sed 's/^/compact-flow-check-bad: faults found: /'
	@grep -q "orientation R90" $(COMPACT_BUILD)/logs/flow_check_bad.log && grep -q "pin pix_last on the west edge" $(COMPACT_BUILD)/logs/flow_check_bad.log \
	  && grep -q "chains hold" $(COMPACT_BUILD)/logs/flow_check_bad.log && echo "compact-flow-check-bad: the check failed as it should"
	FLOW_CHECK_BUILD=$(COMPACT_BUILD) $(PNR_RUN) tests/flow_check_bad_outline.tcl
	@if FLOW_CHECK_DB=$(COMPACT_BUILD)/flow_check_bad_outline.odb $(COMPACT_FLOW_CHECK) $(PNR_RUN) tests/flow_check.tcl > $(COMPACT_BUILD)/logs/flow_check_bad_outline.log 2>&1; then \
	  echo "compact-flow-check-bad: the check passed a die off the outline"; exit 1; fi
	@grep -q "FAIL die area" $(COMPACT_BUILD)/logs/flow_check_bad_outline.log && echo "compact-flow-check-bad: the outline check failed as it should"

# Constraints and taps on release 1.6's placed design
compact-early: compact-place
	$(SIGNOFF) run signoff/recon_compact.toml --early $(COMPACT_BUILD)/4_place.def --out build/signoff-compact-early

# The restitch's own check on release 1.6's placement
compact-restitch-bad: compact-place
	@$(MAKE) --no-print-directory restitch-bad $(COMPACT_VARS)

# Equivalence of release 1.6's placed netlist with its RTL (release 1.5's
# synthesis hints)
COMPACT_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/compact/design.json"))["files"]))')
.PHONY: compact-equivalence
compact-equivalence: compact-source compact-place
	@$(MAKE) --no-print-directory equivalence $(COMPACT_VARS) RTL_FILES="$(COMPACT_FILES)" EQ_SYNTH_DIR=$(COMPACT_BUILD)/synth
