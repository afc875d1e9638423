# Recon build
include tools/tools.mk
include checks/checks.mk
include flow/census.mk
include tests/mutants/mutants.mk
include tests/latency/latency.mk
include eco/eco1.mk
include eco/margin.mk
include eco/eco2.mk
include eco/lowpower.mk
include eco/fast.mk
include eco/compact.mk
include eco/wide.mk
include eco/wide_faults.mk
include checks/fabric_reset.mk
include checks/placement_legal.mk
include tests/mutants/lowpower_mutants.mk
include tests/mutants/fast_mutants.mk
include tests/mutants/compact_mutants.mk
include tests/mutants/wide_mutants.mk
include tests/mutants/eco1_mutants.mk

BUILD     ?= build/recon
STAMPS    := $(BUILD)/stamps
STAGE     := flow/stage.sh
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Sources from design.json
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif
# Release 1.2 sets these (eco/margin.mk): the SRAM derate file read ahead of
# the mode SDCs, the floorplan plan, the netlist to lay out and the extra
# stage scripts. Empty, they give release 1.0's flow.
SDC_FIRST        ?=
FLOORPLAN_PLAN   ?=
SYNTH_TARGET     ?= synth
SYNTH_NETLIST    ?= $(BUILD)/synth/recon.v
SYNTH_STAMP      ?= $(STAMPS)/synth
FLOORPLAN_INPUTS ?=
PLACE_INPUTS     ?=
CTS_INPUTS       ?=
# Release 1.4 (eco/lowpower.mk) builds its tree by a script of its own, and
# keeps no extra hold margin at the SRAM inputs at global route (flow/route.tcl)
CTS_SCRIPT       ?= flow/cts.tcl
ROUTE_SRAM_HOLD_MARGIN ?= 20
# Release 1.5 (eco/fast.mk) reads the SDC again on the wires at global route
# and in the ECO (flow/route.tcl)
SDC_AFTER_WIRES  ?=
# and keeps 6 ps of hold in hand in the ECO (flow/eco.tcl), whose hand edits
# (ECO_EDITS) hang port registers more than ECO_PORT_LATE_PS late
ECO_HOLD_MARGIN  ?=
ECO_EDITS        ?=
ECO_PORT_LATE_PS ?=
# and hang at most ECO_PORT_PER_NET of them from one net (release 1.6), and
# delay those more than ECO_PORT_EARLY_PS early (releases 1.6 and 1.7), the
# early ones of a leaf net on one shared buffer with ECO_PORT_EARLY_GROUP=1
# (release 1.6)
ECO_PORT_PER_NET ?=
ECO_PORT_EARLY_PS ?=
ECO_PORT_EARLY_GROUP ?=
# HOLD_MISSED_ONLY=1 has every hold repair (tree, global route, ECO) buffer
# only the ends that miss its margin (repair_timing -hold_missed_only); by
# default the repair also pads ends that meet it (release 1.6)
HOLD_MISSED_ONLY ?=
# PORT_UNIT_AT_DRIVER=1 stands each receiving port unit's hung clock buffer at
# the driver of the net it hangs from (release 1.6; flow/clock_hang.tcl)
PORT_UNIT_AT_DRIVER ?=
# PLAN_PIN_SLEW_KEEP=1 lets the SRAM clock plan keep a macro's clock pin at
# its leaf's own slew where that is over the plan's bound (release 1.6;
# flow/clock_plan.tcl)
PLAN_PIN_SLEW_KEEP ?=
CTS_ENV = $(strip $(if $(HOLD_MISSED_ONLY),HOLD_MISSED_ONLY=$(HOLD_MISSED_ONLY)) \
  $(if $(PORT_UNIT_AT_DRIVER),PORT_UNIT_AT_DRIVER=$(PORT_UNIT_AT_DRIVER)) \
  $(if $(PLAN_PIN_SLEW_KEEP),PLAN_PIN_SLEW_KEEP=$(PLAN_PIN_SLEW_KEEP)))
ECO_ENV = $(strip $(if $(SDC_AFTER_WIRES),SDC_AFTER_WIRES=$(SDC_AFTER_WIRES)) $(if $(ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)) \
  $(if $(ECO_EDITS),ECO_EDITS=$(ECO_EDITS)) $(if $(ECO_PORT_LATE_PS),ECO_PORT_LATE_PS=$(ECO_PORT_LATE_PS)) \
  $(if $(ECO_PORT_PER_NET),ECO_PORT_PER_NET=$(ECO_PORT_PER_NET)) $(if $(ECO_PORT_EARLY_PS),ECO_PORT_EARLY_PS=$(ECO_PORT_EARLY_PS)) \
  $(if $(ECO_PORT_EARLY_GROUP),ECO_PORT_EARLY_GROUP=$(ECO_PORT_EARLY_GROUP)) $(if $(HOLD_MISSED_ONLY),HOLD_MISSED_ONLY=$(HOLD_MISSED_ONLY)))
SPARES           ?=
export FLOW_HOME BUILD THREADS RTL_FILES SDC_FIRST FLOORPLAN_PLAN SPARES
SDC_FUNC  := $(SDC_FIRST) flow/recon.func.sdc flow/recon.crossings.sdc
SDC_SHIFT := $(SDC_FIRST) flow/recon.shift.sdc flow/recon.crossings.sdc
SETUP     := flow/setup.tcl flow/report.tcl $(SDC_FUNC)

.PHONY: all synth floorplan scan pdn place cts route finish eco gds power-sources check-power-sources views equivalence early flow-check flow-check-bad restitch-bad test unit-tests picture signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6 clean

all: gds

# Synthesis
synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no design.json files"; exit 1; }
	@mkdir -p $(BUILD)/synth
	@SYNTH_DIR=$(BUILD)/synth SYNTH_TOP=recon SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC="$(SDC_FUNC)" \
	  $(STAGE) synth $(BUILD)/synth/recon.v "$(RTL_FILES) tools/synth.tcl $(SDC_FUNC)" $(if $(SYNTH_EFFORT),env SYNTH_EFFORT=$(SYNTH_EFFORT)) $(SYNTH_RUN)

# Layout stages, each from the one before
floorplan: $(SYNTH_TARGET)
	@NETLIST=$(SYNTH_NETLIST) $(STAGE) floorplan $(BUILD)/1_floorplan.odb \
	  "$(SYNTH_STAMP) flow/floorplan.tcl $(FLOORPLAN_INPUTS) $(SETUP)" $(PNR_RUN) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan $(BUILD)/2_scan.odb "$(STAMPS)/floorplan flow/scan_swap.tcl $(SETUP)" $(PNR_RUN) flow/scan_swap.tcl

pdn: scan
	@$(STAGE) pdn $(BUILD)/3_pdn.odb "$(STAMPS)/scan flow/pdn.tcl $(SETUP)" $(PNR_RUN) flow/pdn.tcl

place: pdn
	@$(STAGE) place $(BUILD)/4_place.def "$(STAMPS)/pdn flow/place.tcl flow/scan_stitch.tcl $(PLACE_INPUTS) $(SETUP)" $(PNR_RUN) flow/place.tcl

cts: place
	@$(STAGE) cts $(BUILD)/5_cts.odb "$(STAMPS)/place $(CTS_SCRIPT) flow/scan_restitch.tcl $(CTS_INPUTS) $(SETUP)" $(if $(CTS_ENV),env $(CTS_ENV)) $(PNR_RUN) $(CTS_SCRIPT)

route: cts
	@$(STAGE) route $(BUILD)/6_route.odb "$(STAMPS)/cts flow/route.tcl $(SETUP)" env ROUTE_SRAM_HOLD_MARGIN=$(ROUTE_SRAM_HOLD_MARGIN) $(if $(SDC_AFTER_WIRES),SDC_AFTER_WIRES=$(SDC_AFTER_WIRES)) $(if $(HOLD_MISSED_ONLY),HOLD_MISSED_ONLY=$(HOLD_MISSED_ONLY)) $(PNR_RUN) flow/route.tcl

finish: route
	@$(STAGE) finish $(BUILD)/7_final.odb "$(STAMPS)/route flow/finish.tcl $(SETUP)" $(PNR_RUN) flow/finish.tcl

# Hold and setup repaired on extracted wires, routed incrementally
eco: finish
	@$(STAGE) eco $(BUILD)/recon.def "$(STAMPS)/finish flow/eco.tcl $(ECO_EDITS) $(SETUP)" $(if $(ECO_ENV),env $(ECO_ENV)) $(PNR_RUN) flow/eco.tcl

# GDS by KLayout, with the platform's layer map
gds: eco
	@$(STAGE) gds $(BUILD)/recon.gds "$(STAMPS)/eco flow/stream.py" $(PYTHON_EXE) flow/stream.py $(BUILD)/recon.def $(BUILD)/recon.gds

# IR feed points from the grid: signoff/recon.power.toml is generated here
power-sources: pdn
	@$(STAGE) power_sources $(BUILD)/power_sources.toml "$(STAMPS)/pdn flow/power_sources.tcl" $(PNR_RUN) flow/power_sources.tcl
	cp $(BUILD)/power_sources.toml signoff/recon.power.toml

# The committed feed points must be the grid's
check-power-sources: pdn
	@$(STAGE) power_sources $(BUILD)/power_sources.toml "$(STAMPS)/pdn flow/power_sources.tcl" $(PNR_RUN) flow/power_sources.tcl
	@cmp -s $(BUILD)/power_sources.toml signoff/recon.power.toml \
	  && echo "check-power-sources: signoff/recon.power.toml matches the grid" \
	  || { echo "check-power-sources: FAIL: signoff/recon.power.toml differs from the grid (make power-sources)"; exit 1; }

# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, and their comparisons
views: gds
	@$(MAKE) --no-print-directory -f flow/views.mk views-build views-check BUILD=$(BUILD) THREADS=$(THREADS) PYTHON_EXE=$(PYTHON_EXE)

# Equivalence of the placed netlist with the RTL
equivalence: place
	@$(STAGE) equivalence $(BUILD)/equivalence/pass "$(STAMPS)/place $(RTL_FILES) tools/equivalence.sh tools/eq_netlist.tcl" $(if $(EQ_SYNTH_DIR),env EQ_SYNTH_DIR=$(EQ_SYNTH_DIR)) $(EQUIV_RUN)

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run signoff/recon.toml --early $(BUILD)/4_place.def --out build/signoff-early

# Floorplan and scan targets on the placed design
flow-check: place
	$(PNR_RUN) tests/flow_check.tcl

# The same check must fail on a damaged copy
flow-check-bad: place
	$(PNR_RUN) tests/flow_check_bad.tcl
	@if FLOW_CHECK_DB=$(BUILD)/flow_check_bad.odb $(PNR_RUN) tests/flow_check.tcl > $(BUILD)/logs/flow_check_bad.log 2>&1; then \
	  echo "flow-check-bad: the check passed a damaged design"; exit 1; fi
	@grep -c "FAIL" $(BUILD)/logs/flow_check_bad.log | sed 's/^/flow-check-bad: faults found: /'
	@grep -q "orientation R90" $(BUILD)/logs/flow_check_bad.log && grep -q "pin pix_last on the west edge" $(BUILD)/logs/flow_check_bad.log \
	  && grep -q "chains hold" $(BUILD)/logs/flow_check_bad.log && echo "flow-check-bad: the check failed as it should"
	$(PNR_RUN) tests/flow_check_bad_outline.tcl
	@if FLOW_CHECK_DB=$(BUILD)/flow_check_bad_outline.odb $(PNR_RUN) tests/flow_check.tcl > $(BUILD)/logs/flow_check_bad_outline.log 2>&1; then \
	  echo "flow-check-bad: the check passed a die off the outline"; exit 1; fi
	@grep -q "FAIL die aspect" $(BUILD)/logs/flow_check_bad_outline.log && echo "flow-check-bad: the outline check failed as it should"

# The restitch's own check must stop a copy that moves functional loads
restitch-bad: place
	@mkdir -p $(BUILD)/restitch_bad
	@sed 's/ || $$loads > 1} { return $$sink }/} { return $$sink }/' flow/scan_restitch.tcl > $(BUILD)/restitch_bad/scan_restitch.tcl
	@! cmp -s flow/scan_restitch.tcl $(BUILD)/restitch_bad/scan_restitch.tcl || { echo "restitch-bad: the copy is not damaged"; exit 1; }
	@cp $(BUILD)/scan_chains_place.txt $(BUILD)/restitch_bad/
	@if BUILD=$(BUILD)/restitch_bad PLACE_DB=$(BUILD)/4_place.odb RESTITCH_COPY=$(BUILD)/restitch_bad/scan_restitch.tcl \
	  $(PNR_RUN) tests/restitch_bad.tcl > $(BUILD)/logs/restitch_bad.log 2>&1; then \
	  echo "restitch-bad: the damaged restitch went through"; exit 1; fi
	@grep -m1 "also drives functional loads" $(BUILD)/logs/restitch_bad.log && echo "restitch-bad: the check stopped it as it should"

# CI: every step of tests/ci.sh, with a pass and fail count
test:
	sh tests/ci.sh

# Unit benches of the RTL units
unit-tests:
	mkdir -p build/unit/intra build/unit/lf build/unit/mc build/unit/itx build/unit/ingress
	$(MAKE) -f tests/unit/intra/Makefile test BUILD=build/unit/intra
	$(MAKE) -C tests/unit/lf test BUILD=$(CURDIR)/build/unit/lf
	$(MAKE) -C tests/unit/mc test BUILD=$(CURDIR)/build/unit/mc
	$(MAKE) -C tests/unit/itx test BUILD=$(CURDIR)/build/unit/itx
	$(MAKE) -C tests/unit/ingress test BUILD=$(CURDIR)/build/unit/ingress
	sh tests/unit/ctl/run.sh

# README picture of the routed layout, from the DEF that the GDS is streamed from
# Name the run in its title: make picture PICTURE_RUN='run 15'
picture: gds
	$(PYTHON_EXE) flow/picture.py $(BUILD)/recon.def doc/layout.png "$(PICTURE_RUN)"


# Full sign-off of the current release, 1.7, from clean build folders: the
# wide derivative, its own netlist laid out in release 1.5's slot, its views,
# the LEF's footprint against release 1.5's, the project's own checks on it
# (held to release 1.7's limits), the latencies on the RTL and both netlists,
# the feed points, the hold census, the SRAM slack table, the spare list, the
# copied faults, the fabric reset's timing, placement legality in laypnr and the sign-off command. Release
# 1.7 needs release 1.6's patched copy (make compact-source, from releases
# 1.1, 1.3, 1.4 and 1.5), not any earlier layout. SIGNOFF_ARGS=--release
# applies the release bars.
SIGNOFF_ARGS ?=
signoff:
	rm -rf $(WIDE_BUILD) $(COMPACT_BUILD) $(FAST_BUILD) $(LP_BUILD) $(ECO1_BUILD) $(ECO2_BUILD)
	$(MAKE) wide wide-source wide-views
	$(MAKE) check-wide-lef wide-checks wide-latency wide-check-power-sources
	$(MAKE) wide-hold-census CENSUS_RUN='$(CENSUS_RUN)'
	$(MAKE) wide-sram-slack check-wide-spares check-wide-faults check-wide-frozen-start
	$(MAKE) check-wide-fabric-reset check-wide-fabric-reset-bad check-wide-placement-legal check-wide-placement-legal-bad
	$(SIGNOFF) run signoff/recon_wide.toml $(SIGNOFF_ARGS)

# Release 1.6 from clean build folders: the
# compact derivative, release 1.5's design with the mends of eco/compact/rtl,
# its own netlist (make compact-synth) on the narrower die, its views, the
# project's own checks on it, the netlist latencies, the feed points, the
# pins that the row keeps, the hold census, the SRAM slack table, the spare
# list, the copied faults, the fabric reset's timing and the sign-off
# command. Release 1.6 needs release 1.5's patched copy (make fast-source,
# from releases 1.1, 1.3 and 1.4), not any earlier layout.
SIGNOFF_ARGS_1_6 ?= $(SIGNOFF_ARGS)
signoff-1.6:
	rm -rf $(COMPACT_BUILD) $(FAST_BUILD) $(LP_BUILD) $(ECO1_BUILD) $(ECO2_BUILD)
	$(MAKE) compact compact-source compact-views
	$(MAKE) compact-checks compact-latency compact-check-power-sources check-compact-pins
	$(MAKE) compact-hold-census CENSUS_RUN='$(CENSUS_RUN)'
	$(MAKE) compact-sram-slack check-compact-spares check-compact-faults
	$(MAKE) check-compact-fabric-reset check-compact-fabric-reset-bad
	$(SIGNOFF) run signoff/recon_compact.toml $(SIGNOFF_ARGS_1_6)

# Release 1.5 from clean build folders: the new layout of release 1.4's
# design at the faster clock (clk at 900 ps), its views, the project's own
# checks on it, the netlist latencies, the feed points, the hold census, the
# SRAM slack table, the spare list, the copied faults and the sign-off
# command. Release 1.5 needs release 1.4's patched copy (make
# lowpower-source, from releases 1.1 and 1.3), not any earlier layout.
SIGNOFF_ARGS_1_5 ?= $(SIGNOFF_ARGS)
signoff-1.5:
	rm -rf $(FAST_BUILD) $(LP_BUILD) $(ECO1_BUILD) $(ECO2_BUILD)
	$(MAKE) fast fast-views
	$(MAKE) fast-checks fast-latency fast-check-power-sources
	$(MAKE) fast-hold-census CENSUS_RUN='$(CENSUS_RUN)'
	$(MAKE) fast-sram-slack check-fast-spares check-fast-faults
	$(SIGNOFF) run signoff/recon_fast.toml $(SIGNOFF_ARGS_1_5)

# Release 1.4 from clean build folders: the new layout of release 1.3's
# design with the SRAM clocks gated, its views, the project's own checks on
# it, the netlist latencies, the feed points, the hold census, the SRAM slack
# table, the spare list, the copied faults and the sign-off command. Release
# 1.4 needs release 1.3's patched copy (make eco2-source, from release
# 1.1's), not any earlier layout.
SIGNOFF_ARGS_1_4 ?= $(SIGNOFF_ARGS)
signoff-1.4:
	rm -rf $(LP_BUILD) $(ECO1_BUILD) $(ECO2_BUILD)
	$(MAKE) lowpower lowpower-views
	$(MAKE) lowpower-checks lowpower-latency lowpower-check-power-sources
	$(MAKE) lowpower-hold-census CENSUS_RUN='$(CENSUS_RUN)'
	$(MAKE) lowpower-sram-slack check-lowpower-spares check-lowpower-faults
	$(SIGNOFF) run signoff/recon_lowpower.toml $(SIGNOFF_ARGS_1_4)

# Release 1.3 from clean build folders: run 36's layout (release 1.2's, the
# ECO's start), the metal-only ECO on its spare cells and its views, the
# project's own checks on it, the netlist latencies, the feed points, the hold
# census, the spare list and the sign-off command. Release 1.3 needs release
# 1.1's patched copy and netlist (make margin builds them), not release 1.0's
# or 1.1's layouts.
SIGNOFF_ARGS_1_3 ?= $(SIGNOFF_ARGS)
signoff-1.3:
	rm -rf $(MARGIN_BUILD) $(ECO1_BUILD) $(ECO2_BUILD)
	$(MAKE) margin
	$(MAKE) eco2 eco2-views
	$(MAKE) eco2-checks eco2-latency eco2-check-power-sources
	$(MAKE) eco2-hold-census CENSUS_RUN='$(CENSUS_RUN)'
	$(MAKE) check-eco2-spares check-eco2-frozen
	$(SIGNOFF) run signoff/recon_eco2.toml $(SIGNOFF_ARGS_1_3)

# Release 1.2 from clean build folders: its layout and views, the project's
# own checks on it, the netlist latencies, the hold census, the SRAM slack
# table and its sign-off. Release 1.2 needs release 1.1's synthesised netlist
# and release 1.1's outline-and-pins view (committed), not release 1.0's or
# 1.1's layouts.
SIGNOFF_ARGS_1_2 ?= $(SIGNOFF_ARGS)
signoff-1.2:
	rm -rf $(MARGIN_BUILD) $(ECO1_BUILD)
	$(MAKE) margin margin-views
	$(MAKE) margin-checks margin-latency margin-check-power-sources
	$(MAKE) margin-hold-census CENSUS_RUN='$(CENSUS_RUN)'
	$(MAKE) margin-sram-slack check-margin-spares
	$(SIGNOFF) run signoff/recon_margin.toml $(SIGNOFF_ARGS_1_2)

# Release 1.0 from clean build folders: its layout and views, the project's
# own checks, the netlist latencies, the hold census and its sign-off.
SIGNOFF_ARGS_1_0 ?= $(SIGNOFF_ARGS)
signoff-1.0:
	rm -rf $(BUILD)
	$(MAKE) gds views
	$(MAKE) check-power-sources flow-check flow-check-bad restitch-bad equivalence
	$(MAKE) checks
	$(MAKE) latency
	$(MAKE) hold-census
	$(SIGNOFF) run signoff/recon.toml $(SIGNOFF_ARGS_1_0)

# Release 1.1, the functional ECO on release 1.0's routed database: release
# 1.0's layout first, then the ECO, its views and checks, the outline-and-pins
# view that release 1.2 starts from, and its sign-off.
SIGNOFF_ARGS_1_1 ?= $(SIGNOFF_ARGS)
signoff-1.1:
	rm -rf $(BUILD) $(ECO1_BUILD)
	$(MAKE) gds
	$(MAKE) eco1 eco1-views
	$(MAKE) eco1-checks eco1-latency eco1-check-power-sources check-eco1-pins
	$(SIGNOFF) run signoff/recon_eco1.toml $(SIGNOFF_ARGS_1_1)

clean:
	rm -rf $(BUILD)
