# Release 1.2: release 1.1's RTL on a new layout, with the SRAMs derated 45%
# The flow is release 1.0's, stage for stage, in MARGIN_BUILD, with:
# - the netlist of release 1.1's patched RTL (make eco1-synth), as laid out
#   and signed off for release 1.1;
# - flow/recon.margin.sdc ahead of every mode SDC (the 45% SRAM derate);
# - the floorplan plan margin: u_cb0 and u_cb1 at x 122 um, release 1.1's pins
#   copied from views/eco1/recon_pins.def, regions for the coefficient path
#   (flow/place_margin.tcl), spare cells (flow/spares.tcl) and the buffers'
#   clocks taken early (flow/cts_margin.tcl).
# The Makefile includes this file after eco/eco1.mk.
MARGIN_BUILD := build/recon_margin
MARGIN_SDC   := flow/recon.margin.sdc flow/recon.func.sdc flow/recon.crossings.sdc
# The layout's thread count is pinned: a stage's hash holds its command line,
# and runs repeat exactly only at one count.
MARGIN_THREADS := 8
MARGIN_VARS   = BUILD=$(MARGIN_BUILD) SDC_FIRST=flow/recon.margin.sdc FLOORPLAN_PLAN=margin SPARES=1 THREADS=$(MARGIN_THREADS) \
  SYNTH_TARGET=eco1-synth SYNTH_NETLIST=$(ECO1_BUILD)/synth/recon.v SYNTH_STAMP=$(ECO1_BUILD)/stamps/synth \
  FLOORPLAN_INPUTS="flow/pins_copy.tcl views/eco1/recon_pins.def" \
  PLACE_INPUTS="flow/place_margin.tcl flow/unit_of.tcl flow/spares.tcl" CTS_INPUTS=flow/cts_margin.tcl
MARGIN_VIEWS_KEPT ?= views/margin
MARGIN_CHECKS ?= $(MARGIN_BUILD)/checks

.PHONY: margin margin-place margin-cts margin-route margin-views margin-views-copy margin-checks margin-latency \
  margin-check-power-sources margin-hold-census margin-sram-slack margin-picture margin-spares check-margin-spares margin-checks-bad eco1-pins check-eco1-pins

# Layout to GDS, and to the stages on the way for judging ideas
margin:
	@$(MAKE) --no-print-directory gds $(MARGIN_VARS)
margin-place:
	@$(MAKE) --no-print-directory place $(MARGIN_VARS)
margin-cts:
	@$(MAKE) --no-print-directory cts $(MARGIN_VARS)
margin-route:
	@$(MAKE) --no-print-directory route $(MARGIN_VARS)

# Hand-off views, built and compared as for release 1.0, with the 45% derate
margin-views: margin
	@$(MAKE) --no-print-directory -f flow/views.mk views-build views-check BUILD=$(MARGIN_BUILD) \
	  SDC_FIRST=flow/recon.margin.sdc THREADS=4 PYTHON_EXE=$(PYTHON_EXE)

# Copy the built LEF, Liberty, SDC and pins view into the committed folder
# signoff/recon_margin.views.toml holds the committed files equal to the built ones.
margin-views-copy: margin-views
	@mkdir -p $(MARGIN_VIEWS_KEPT)
	cp $(MARGIN_BUILD)/views/recon.lef $(MARGIN_BUILD)/views/recon_*.lib $(MARGIN_BUILD)/views/recon_*_*.sdc \
	  $(MARGIN_BUILD)/views/recon_pins.def $(MARGIN_VIEWS_KEPT)/

# Every check of checks/checks.mk on the new layout, timed with the 45% derate
# The bus plan is release 1.2's, bit by bit (checks/bus_plan_bits.tcl); it
# writes runs/bus_plan_margin.csv, which doc/bus_plan.rst quotes.
MARGIN_CHECK_NAMES := utilisation slvt_share scan_chains scan_flush x_after_reset idle_power bus_plan_margin clock_groups
margin-checks: eco1-synth
	@$(MAKE) --no-print-directory checks CHECK_NAMES="$(MARGIN_CHECK_NAMES)" CHECK_DEF=$(MARGIN_BUILD)/recon.def \
	  CHECK_SYNTH=$(ECO1_BUILD)/synth/recon.v CHECK_DESIGN=eco/design.json CHECKS_OUT=$(MARGIN_CHECKS) \
	  CHECK_SDC="$(MARGIN_SDC)" CHECK_SPARES=1000

# The same checks on their bad inputs, each seen to fail
margin-checks-bad: eco1-synth
	@$(MAKE) --no-print-directory checks-bad CHECK_NAMES="$(MARGIN_CHECK_NAMES)" CHECK_DEF=$(MARGIN_BUILD)/recon.def \
	  CHECK_SYNTH=$(ECO1_BUILD)/synth/recon.v CHECK_DESIGN=eco/design.json CHECKS_OUT=$(MARGIN_CHECKS) \
	  CHECK_SDC="$(MARGIN_SDC)" CHECK_SPARES=1000

# The latency monitor on the patched RTL and the new layout's netlists
margin-latency: eco1-synth
	@$(MAKE) --no-print-directory latency LATENCY_DESIGN=eco/design.json LATENCY_SYNTH=$(ECO1_BUILD)/synth/recon.v \
	  LATENCY_FINAL=$(MARGIN_BUILD)/recon.final.v LATENCY_OUT=$(MARGIN_BUILD)/latency

# The committed feed points must be the new layout's grid
margin-check-power-sources: THREADS = 4
margin-check-power-sources:
	@BUILD=$(MARGIN_BUILD) $(STAGE) power_sources $(MARGIN_BUILD)/power_sources.toml "$(MARGIN_BUILD)/3_pdn.odb flow/power_sources.tcl" \
	  $(PNR_RUN) flow/power_sources.tcl
	@cmp -s $(MARGIN_BUILD)/power_sources.toml signoff/recon.power.toml \
	  && echo "margin-check-power-sources: signoff/recon.power.toml matches the grid of $(MARGIN_BUILD)" \
	  || { echo "margin-check-power-sources: FAIL: signoff/recon.power.toml differs from the grid of $(MARGIN_BUILD)"; exit 1; }

# Hold buffers by stage, mode and class on the new layout
margin-hold-census:
	@$(MAKE) --no-print-directory hold-census BUILD=$(MARGIN_BUILD) CENSUS_RUN='$(CENSUS_RUN)'

# SRAM read and write slack at SS and hold at FF, with the 45% derate, on the
# flow's extraction: SRAM_SLACK_DEF and _SPEF time another layout (run 30)
SRAM_SLACK_DEF  ?= $(MARGIN_BUILD)/recon.def
SRAM_SLACK_SPEF ?= $(MARGIN_BUILD)/views/recon_CORNER.spef
SRAM_SLACK_OUT  ?= $(MARGIN_BUILD)/sram_slack
margin-sram-slack:
	@mkdir -p $(SRAM_SLACK_OUT)
	@for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  CHECK_CORNER=$$corner CHECK_DEF=$(SRAM_SLACK_DEF) CHECK_SPEF=$$(echo $(SRAM_SLACK_SPEF) | sed "s/CORNER/$$lower/") \
	  CHECK_SDC="$(MARGIN_SDC)" CHECK_OUT=$(SRAM_SLACK_OUT)/sram_slack_$$lower.tsv \
	  $(LAYPNR) -threads 4 -exit flow/sram_slack.tcl > $(SRAM_SLACK_OUT)/sram_slack_$$lower.log 2>&1 \
	  || { tail -5 $(SRAM_SLACK_OUT)/sram_slack_$$lower.log; echo "margin-sram-slack: $$corner FAILED"; exit 1; }; \
	  echo "margin-sram-slack: wrote $(SRAM_SLACK_OUT)/sram_slack_$$lower.tsv"; \
	done

# README picture of release 1.2's routed layout: make margin-picture PICTURE_RUN='run 31'
margin-picture: margin
	$(PYTHON_EXE) flow/picture.py $(MARGIN_BUILD)/recon.def doc/layout.png "$(PICTURE_RUN)"

# The spare cells' list for the integration notes: name, master, cluster,
# place and area, one line a cell; views/margin holds the committed copy
margin-spares: margin
	@mkdir -p $(MARGIN_BUILD)/views
	$(PYTHON_EXE) flow/spares_list.py $(MARGIN_BUILD)/recon.def --out $(MARGIN_BUILD)/views/recon_spares.csv

# The committed list must be the layout's
check-margin-spares: margin-spares
	@cmp -s $(MARGIN_BUILD)/views/recon_spares.csv $(MARGIN_VIEWS_KEPT)/recon_spares.csv \
	  && echo "check-margin-spares: $(MARGIN_VIEWS_KEPT)/recon_spares.csv matches the layout" \
	  || { echo "check-margin-spares: FAIL: $(MARGIN_VIEWS_KEPT)/recon_spares.csv differs from the layout (make margin-spares, then copy)"; exit 1; }

# Release 1.1's outline-and-pins view, the start of release 1.2's [frozen] check
eco1-pins: eco1
	@mkdir -p $(ECO1_BUILD)/views
	$(PYTHON_EXE) flow/pins_def.py $(ECO1_BUILD)/recon.def $(ECO1_BUILD)/views/recon_pins.def

# The committed view must be the one that release 1.1's layout gives
check-eco1-pins: eco1-pins
	@cmp -s $(ECO1_BUILD)/views/recon_pins.def views/eco1/recon_pins.def \
	  && echo "check-eco1-pins: views/eco1/recon_pins.def matches release 1.1's layout" \
	  || { echo "check-eco1-pins: FAIL: views/eco1/recon_pins.def differs from release 1.1's layout"; exit 1; }
