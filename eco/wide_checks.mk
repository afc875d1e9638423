# Release 1.7 views and project checks
# The same views, checks and records as release 1.6's (eco/compact_checks.mk),
# on release 1.7's layout, timed with release 1.7's constraints
# (WIDE_LAYOUT_SDC, eco/wide.mk). Each own timing check reads them and fails
# when the clock periods or SRAM derates that it reads differ from
# signoff/recon_wide.limits.toml (CHECK_LIMITS, checks/constraints_guard.mk;
# Known weaknesses item 53). The bus plan of release 1.7 is written by release
# 1.2's rule (tools/bus_plan_rows.py) from release 1.7's own measured table,
# with a third of the die's width (149.5 um) as the bound. Utilisation is
# judged against the plan's 70% +- 2. FLOORPLAN_PLAN=wide makes the checks
# read the fakeram7_256x256 views (checks/load_design.tcl).
# eco/wide.mk includes this file.
WIDE_VIEWS_KEPT ?= views/wide
WIDE_CHECKS     ?= $(WIDE_BUILD)/checks
WIDE_LIMITS     := signoff/recon_wide.limits.toml
# The macros' allowance for IR analysis that sign-off adds to its power figure:
# 8 mW for each of the ten 256x256 line stores, 4 mW for each of the six
# 64x256 macros, 2 mW for each of the two 128x64 ([power] macro_mw of
# signoff/recon_wide.limits.toml)
WIDE_MACRO_ALLOWANCE_MW := 108
WIDE_CHECK_NAMES := utilisation slvt_share scan_chains scan_flush x_after_reset idle_power bus_plan_margin clock_groups
WIDE_CHECK_VARS   = CHECK_NAMES="$(WIDE_CHECK_NAMES)" CHECK_DEF=$(WIDE_BUILD)/recon.def FLOORPLAN_PLAN=wide \
  CHECK_SYNTH=$(WIDE_BUILD)/synth/recon.v CHECK_DESIGN=eco/wide/design.json CHECKS_OUT=$(WIDE_CHECKS) \
  CHECK_SDC="$(WIDE_LAYOUT_SDC)" CHECK_LIMITS=$(WIDE_LIMITS) CHECK_SPARES=1000 CHECK_UTIL_TARGET=$(WIDE_UTIL_TARGET) \
  BUS_MARGIN_BUILD=$(WIDE_BUILD) BUS_MARGIN_SDC="$(WIDE_LAYOUT_SDC)" \
  BUS_MARGIN_PLAN=checks/bus_plan_wide.csv BUS_MARGIN_TABLE=runs/bus_plan_wide.csv \
  IDLE_EXTRA="--macro-allowance-mw $(WIDE_MACRO_ALLOWANCE_MW)"

.PHONY: wide-views wide-views-copy wide-checks wide-checks-bad wide-spares check-wide-spares wide-picture \
  wide-hold-census wide-sram-slack wide-flow-check wide-flow-check-bad wide-early wide-restitch-bad wide-equivalence

# Hand-off views, built and compared as for release 1.2, with release 1.7's
# constraints first
wide-views: wide
	@$(MAKE) --no-print-directory -f flow/views.mk views-build views-check BUILD=$(WIDE_BUILD) FLOORPLAN_PLAN=wide \
	  SDC_FIRST="$(WIDE_SDC_FIRST)" THREADS=4 PYTHON_EXE=$(PYTHON_EXE)

# Copy the built LEF, Liberty, SDC, pins view and spare list into the
# committed folder; signoff/recon_wide.views.toml holds them equal
wide-views-copy: wide-views wide-spares
	@mkdir -p $(WIDE_VIEWS_KEPT)
	cp $(WIDE_BUILD)/views/recon.lef $(WIDE_BUILD)/views/recon_*.lib $(WIDE_BUILD)/views/recon_*_*.sdc \
	  $(WIDE_BUILD)/views/recon_pins.def $(WIDE_BUILD)/views/recon_spares.csv $(WIDE_VIEWS_KEPT)/

# Every check of checks/checks.mk on the new layout
wide-checks: wide-source wide-synth
	@$(MAKE) --no-print-directory checks $(WIDE_CHECK_VARS)

# The same checks on their bad inputs, each seen to fail, and the constraints
# guard on its two bad inputs (the default constraints, a 30% SRAM derate)
wide-checks-bad: wide-source wide-synth
	@$(MAKE) --no-print-directory checks-bad check-constraints_guard-bad $(WIDE_CHECK_VARS) \
	  GUARD_LIMITS=$(WIDE_LIMITS) GUARD_SDC="$(WIDE_LAYOUT_SDC)" GUARD_DEF=$(WIDE_BUILD)/4_place.def GUARD_PLAN=checks/bus_plan_wide.csv

# Hold buffers by stage, mode and class on the new layout
wide-hold-census:
	@$(MAKE) --no-print-directory hold-census BUILD=$(WIDE_BUILD) FLOORPLAN_PLAN=wide CENSUS_RUN='$(CENSUS_RUN)'

# SRAM read and write slack at SS and hold at FF, with release 1.7's
# constraints, held to its limits
wide-sram-slack:
	@$(MAKE) --no-print-directory margin-sram-slack FLOORPLAN_PLAN=wide CHECK_LIMITS=$(WIDE_LIMITS) SRAM_SLACK_DEF=$(WIDE_BUILD)/recon.def \
	  SRAM_SLACK_SPEF=$(WIDE_BUILD)/views/recon_CORNER.spef SRAM_SLACK_OUT=$(WIDE_BUILD)/sram_slack MARGIN_SDC="$(WIDE_LAYOUT_SDC)"

# The spare cells' list for the integration notes
wide-spares: wide
	@mkdir -p $(WIDE_BUILD)/views
	$(PYTHON_EXE) flow/spares_list.py $(WIDE_BUILD)/recon.def --out $(WIDE_BUILD)/views/recon_spares.csv

# The committed list must be the layout's
check-wide-spares: wide-spares
	@cmp -s $(WIDE_BUILD)/views/recon_spares.csv $(WIDE_VIEWS_KEPT)/recon_spares.csv \
	  && echo "check-wide-spares: $(WIDE_VIEWS_KEPT)/recon_spares.csv matches the layout" \
	  || { echo "check-wide-spares: FAIL: $(WIDE_VIEWS_KEPT)/recon_spares.csv differs from the layout (make wide-views-copy)"; exit 1; }

# README picture of release 1.7's routed layout: make wide-picture PICTURE_RUN='run 77'
wide-picture: wide
	FLOORPLAN_PLAN=wide $(PYTHON_EXE) flow/picture.py $(WIDE_BUILD)/recon.def doc/layout.png "$(PICTURE_RUN)"

# Floorplan and scan targets on release 1.7's placed design (tests/flow_check.tcl
# with release 1.7's utilisation and die area; the aspect of release 1.5's
# slot), and its bad copies: a line store turned, a pixel pin moved west and a
# chain cut; the die 20 um wider
WIDE_FLOW_CHECK := FLOW_CHECK_UTIL=$(WIDE_UTIL_TARGET) FLOW_CHECK_DIE_MAX=80400
wide-flow-check: wide-place
	FLOW_CHECK_DB=$(WIDE_BUILD)/4_place.odb $(WIDE_FLOW_CHECK) $(PNR_RUN) tests/flow_check.tcl

wide-flow-check-bad: wide-place
	FLOW_CHECK_BUILD=$(WIDE_BUILD) $(PNR_RUN) tests/flow_check_bad.tcl
	@if FLOW_CHECK_DB=$(WIDE_BUILD)/flow_check_bad.odb $(WIDE_FLOW_CHECK) $(PNR_RUN) tests/flow_check.tcl > $(WIDE_BUILD)/logs/flow_check_bad.log 2>&1; then \
	  echo "wide-flow-check-bad: the check passed a damaged design"; exit 1; fi
	@grep -c "FAIL" $(WIDE_BUILD)/logs/flow_check_bad.log | sed 's/^/wide-flow-check-bad: faults found: /'
	@grep -q "orientation R90" $(WIDE_BUILD)/logs/flow_check_bad.log && grep -q "pin pix_last on the west edge" $(WIDE_BUILD)/logs/flow_check_bad.log \
	  && grep -q "chains hold" $(WIDE_BUILD)/logs/flow_check_bad.log && echo "wide-flow-check-bad: the check failed as it should"
	FLOW_CHECK_BUILD=$(WIDE_BUILD) $(PNR_RUN) tests/flow_check_bad_outline.tcl
	@if FLOW_CHECK_DB=$(WIDE_BUILD)/flow_check_bad_outline.odb $(WIDE_FLOW_CHECK) $(PNR_RUN) tests/flow_check.tcl > $(WIDE_BUILD)/logs/flow_check_bad_outline.log 2>&1; then \
	  echo "wide-flow-check-bad: the check passed a die off the outline"; exit 1; fi
	@grep -q "FAIL die area" $(WIDE_BUILD)/logs/flow_check_bad_outline.log && echo "wide-flow-check-bad: the outline check failed as it should"

# Constraints and taps on release 1.7's placed design, on 3 cores
wide-early: wide-place
	$(SIGNOFF) run signoff/recon_wide.toml --early $(WIDE_BUILD)/4_place.def --out build/signoff-wide-early -j 3

# The restitch's own check on release 1.7's placement
wide-restitch-bad: wide-place
	@$(MAKE) --no-print-directory restitch-bad $(WIDE_VARS)

# Equivalence of release 1.7's placed netlist with its RTL (its own synthesis)
wide-equivalence: wide-source wide-place
	@$(MAKE) --no-print-directory equivalence $(WIDE_VARS) RTL_FILES="$(WIDE_FILES)" EQ_SYNTH_DIR=$(WIDE_BUILD)/synth

# The LEF is release 1.5's in outline and signal pins (tools/lef_footprint.py),
# and the check is seen to fail on release 1.6's LEF (another outline) and on
# a copy of release 1.5's with pix_valid moved 0.048 um up
.PHONY: check-wide-lef check-wide-lef-bad
check-wide-lef:
	$(PYTHON_EXE) tools/lef_footprint.py views/fast/recon.lef $(WIDE_VIEWS_KEPT)/recon.lef
check-wide-lef-bad:
	@mkdir -p $(WIDE_CHECKS)/bad
	@if $(PYTHON_EXE) tools/lef_footprint.py views/fast/recon.lef views/compact/recon.lef > $(WIDE_CHECKS)/bad/lef_compact.log; then \
	  echo "check-wide-lef-bad: the check passed release 1.6's outline"; exit 1; fi
	@grep -q "FAIL size 356.4 x 179.28 um" $(WIDE_CHECKS)/bad/lef_compact.log && echo "check-wide-lef-bad: another outline rejected as it should"
	@awk '/^  PIN pix_valid$$/{hit=1} hit && /^ *RECT / {$$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); hit=0} {print}' \
	  views/fast/recon.lef > $(WIDE_CHECKS)/bad/lef_pin.lef
	@if $(PYTHON_EXE) tools/lef_footprint.py views/fast/recon.lef $(WIDE_CHECKS)/bad/lef_pin.lef > $(WIDE_CHECKS)/bad/lef_pin.log; then \
	  echo "check-wide-lef-bad: the check passed a moved pin"; exit 1; fi
	@grep -q "FAIL pin pix_valid differs" $(WIDE_CHECKS)/bad/lef_pin.log && echo "check-wide-lef-bad: a moved pin rejected as it should"

# Hold buffers on flop D pins by clock branch, at FF on the views' SPEF with
# release 1.7's constraints: make wide-hold-branches BRANCH_RUN='run 82'
.PHONY: wide-hold-branches
wide-hold-branches:
	@$(MAKE) --no-print-directory hold-branches BUILD=$(WIDE_BUILD) FLOORPLAN_PLAN=wide CHECK_SDC="$(WIDE_LAYOUT_SDC)" \
	  CHECK_SPEF=$(WIDE_BUILD)/views/recon_ff.spef BRANCH_RUN='$(BRANCH_RUN)'

# Sign-off's frozen check reads its start view with the design's macro
# masters. Release 1.5's outline-and-pins view (views/eco2/recon_pins.def)
# also places its 18 macros, ten of them on fakeram_256x128, which release
# 1.7 does not have, and the check cannot read it (run 83: "unknown library
# cell referenced (fakeram_256x128)"), and a view with no cell at all is
# refused too. views/wide/recon_pins_1_5.def is that view without its ten
# fakeram_256x128 components: the same outline, rows, ports, pins and pin
# order, line for line, and release 1.5's eight other macros.
# check-wide-frozen-start holds it equal to its generator.
.PHONY: wide-frozen-start check-wide-frozen-start
wide-frozen-start:
	@{ echo "# Generated by make wide-frozen-start from views/eco2/recon_pins.def: release 1.5's outline and pins, without its ten fakeram_256x128 line stores"; \
	  awk '/^COMPONENTS /{print "COMPONENTS 8 ;"; next} / fakeram_256x128 /{next} {print}' views/eco2/recon_pins.def; } > views/wide/recon_pins_1_5.def
check-wide-frozen-start:
	@mkdir -p $(WIDE_CHECKS)
	@{ echo "# Generated by make wide-frozen-start from views/eco2/recon_pins.def: release 1.5's outline and pins, without its ten fakeram_256x128 line stores"; \
	  awk '/^COMPONENTS /{print "COMPONENTS 8 ;"; next} / fakeram_256x128 /{next} {print}' views/eco2/recon_pins.def; } > $(WIDE_CHECKS)/recon_pins_1_5.def
	@cmp -s $(WIDE_CHECKS)/recon_pins_1_5.def views/wide/recon_pins_1_5.def \
	  && echo "check-wide-frozen-start: views/wide/recon_pins_1_5.def matches its generator" \
	  || { echo "check-wide-frozen-start: FAIL: views/wide/recon_pins_1_5.def differs from its generator (make wide-frozen-start)"; exit 1; }
