# Project checks on the release 1.3 layout
# Every check of checks/checks.mk, the netlist latencies, the feed points and
# the hold census, on the ECO's final DEF and databases and on release 1.3's
# patched RTL and bench (eco/eco2/design.json), timed with release 1.2's SDC
# set (the 45% SRAM derate first). Then the spare list (used and left) and the
# masks that the ECO changes. Results go to ECO2_BUILD, except the two tables
# that the integration notes quote: runs/bus_plan_eco2.csv and
# runs/eco2_masks.csv. eco/eco2.mk includes this file after eco/eco2_views.mk.
ECO2_CHECKS      ?= $(ECO2_BUILD)/checks
ECO2_FEED        ?= $(ECO2_BUILD)/feed_points
ECO2_CENSUS      ?= $(ECO2_BUILD)/census
ECO2_SPARES_KEPT ?= views/eco2/recon_spares.csv
ECO2_CHECK_NAMES := $(MARGIN_CHECK_NAMES)
# The bus plan of release 1.2, bit by bit, on the ECO layout and its own SS SPEF
ECO2_CHECK_VARS   = CHECK_NAMES="$(ECO2_CHECK_NAMES)" CHECK_DEF=$(ECO2_BUILD)/recon.def \
  CHECK_SYNTH=$(ECO2_BUILD)/synth/recon.v CHECK_DESIGN=eco/eco2/design.json CHECKS_OUT=$(ECO2_CHECKS) \
  CHECK_SDC="$(MARGIN_SDC)" BUS_MARGIN_BUILD=$(ECO2_BUILD) BUS_MARGIN_TABLE=runs/bus_plan_eco2.csv
# Spares left: release 1.2's spares (tie cells apart) less those the ECO's
# record says it used. The utilisation check counts the spare_* cells in the
# DEF on its own, so a cell used but not recorded, or renamed but not used,
# makes it fail.
ECO2_SPARES_LEFT  = $$(( $$(grep -vc ',tie,' views/margin/recon_spares.csv) - 1 - ($$(wc -l < $(ECO2_BUILD)/eco2_spares_used.csv) - 1) ))

.PHONY: eco2-checks eco2-checks-bad eco2-latency eco2-check-power-sources eco2-hold-census \
  eco2-spares eco2-spares-bad check-eco2-spares eco2-masks eco2-masks-bad

# Every check of checks/checks.mk on the ECO
# The spare list runs first: it judges the used spares, which the utilisation
# check no longer finds by their spare names.
eco2-checks: eco2-synth eco2-spares
	@left=$(ECO2_SPARES_LEFT); echo "eco2-checks: $$left spares left (CHECK_SPARES)"; \
	  $(MAKE) --no-print-directory checks $(ECO2_CHECK_VARS) CHECK_SPARES=$$left

# The same checks on their bad inputs, each seen to fail, then the spare
# list's and the mask table's own bad cases
eco2-checks-bad: eco2-synth eco2-spares-bad eco2-masks-bad
	@left=$(ECO2_SPARES_LEFT); $(MAKE) --no-print-directory checks-bad $(ECO2_CHECK_VARS) CHECK_SPARES=$$left

# The latency monitor on the patched RTL and the ECO's netlists, in the patched bench
eco2-latency: eco2-synth
	@$(MAKE) --no-print-directory latency LATENCY_DESIGN=eco/eco2/design.json LATENCY_SYNTH=$(ECO2_BUILD)/synth/recon.v \
	  LATENCY_FINAL=$(ECO2_BUILD)/recon.final.v LATENCY_OUT=$(ECO2_BUILD)/latency

# Compare the ECO's feed points with the committed ones
# flow/power_sources.tcl reads BUILD/3_pdn.odb. The ECO keeps run 36's grid,
# so the ECO's final database stands in, linked under that name.
eco2-check-power-sources: THREADS = 4
eco2-check-power-sources:
	@test -f $(ECO2_DB) || { echo "eco2-check-power-sources: FAIL: no database $(ECO2_DB)"; exit 1; }
	@mkdir -p $(ECO2_FEED)
	@ln -sfn $(abspath $(ECO2_DB)) $(ECO2_FEED)/3_pdn.odb
	@BUILD=$(ECO2_FEED) $(STAGE) power_sources $(ECO2_FEED)/power_sources.toml "$(ECO2_DB) flow/power_sources.tcl" \
	  $(PNR_RUN) flow/power_sources.tcl
	@cmp -s $(ECO2_FEED)/power_sources.toml signoff/recon.power.toml \
	  && echo "eco2-check-power-sources: signoff/recon.power.toml matches the grid of $(ECO2_DB)" \
	  || { echo "eco2-check-power-sources: FAIL: signoff/recon.power.toml differs from the grid of $(ECO2_DB)"; exit 1; }

# Hold buffers by stage on the ECO layout
# The census reads five stage databases. Here they are run 36's placement,
# clock tree and global route, run 36's routed layout after its own ECO
# (8_eco.odb, as the census's detailed route stage, whose log lines are
# route.log's, finish.log's and eco.log's), and release 1.3's database
# (9_eco2.odb, as the census's ECO stage, with the ECO's two logs). The census
# counts the hold buffers in each database and stops when a count differs from
# its logs'; the ECO's logs report no hold repair, so any new hold buffer in
# 9_eco2.odb stops it. The ECO row must then read 0 new and 0 gone.
eco2-hold-census: THREADS = 4
eco2-hold-census:
	@rm -rf $(ECO2_CENSUS) && mkdir -p $(ECO2_CENSUS)/logs
	@for db in 4_place 5_cts 6_groute; do ln -s $(abspath $(MARGIN_BUILD))/$$db.odb $(ECO2_CENSUS)/$$db.odb; done
	@ln -s $(abspath $(MARGIN_BUILD))/8_eco.odb $(ECO2_CENSUS)/7_final.odb
	@ln -s $(abspath $(ECO2_DB)) $(ECO2_CENSUS)/8_eco.odb
	@cp $(MARGIN_BUILD)/logs/place.log $(MARGIN_BUILD)/logs/cts.log $(MARGIN_BUILD)/logs/route.log $(ECO2_CENSUS)/logs/
	@cat $(MARGIN_BUILD)/logs/finish.log $(MARGIN_BUILD)/logs/eco.log > $(ECO2_CENSUS)/logs/finish.log
	@cat $(ECO2_BUILD)/logs/eco2_edit.log $(ECO2_BUILD)/logs/eco2_finish.log > $(ECO2_CENSUS)/logs/eco.log
	@echo "eco2-hold-census: running, log $(ECO2_CENSUS)/census.log"
	@BUILD=$(ECO2_CENSUS) CENSUS_CHAINS=$(MARGIN_BUILD)/scan_chains.txt CENSUS_OUT=$(ECO2_BUILD)/hold_census.rst \
	  CENSUS_RUN='$(if $(CENSUS_RUN),$(CENSUS_RUN),release 1.3 on run 36)' $(PNR_RUN) flow/hold_census.tcl \
	  > $(ECO2_CENSUS)/census.log 2>&1 || { tail -5 $(ECO2_CENSUS)/census.log; echo "eco2-hold-census: FAIL: the census stopped"; exit 1; }
	@grep "^hold_census: [0-9]" $(ECO2_CENSUS)/census.log
	@grep -E -q "^hold_census: 8_eco: [0-9]+ hold buffers, 0 new, 0 removed" $(ECO2_CENSUS)/census.log \
	  && grep -E -q '^ECO +``8_eco`` +0 +0 ' $(ECO2_BUILD)/hold_census.rst \
	  && echo "eco2-hold-census: the ECO adds and removes no hold buffer, record $(ECO2_BUILD)/hold_census.rst" \
	  || { echo "eco2-hold-census: FAIL: the ECO stage is not 0 new, 0 removed"; exit 1; }

# The spare list of release 1.3: every spare of release 1.2, used or left
eco2-spares: eco2
	@mkdir -p $(ECO2_BUILD)/views
	$(PYTHON_EXE) checks/spares_used.py views/margin/recon_spares.csv $(ECO2_BUILD)/recon.def \
	  --used $(ECO2_BUILD)/eco2_spares_used.csv --out $(ECO2_BUILD)/views/recon_spares.csv

# The committed list must be the layout's
check-eco2-spares: eco2-spares
	@cmp -s $(ECO2_BUILD)/views/recon_spares.csv $(ECO2_SPARES_KEPT) \
	  && echo "check-eco2-spares: $(ECO2_SPARES_KEPT) matches the layout" \
	  || { echo "check-eco2-spares: FAIL: $(ECO2_SPARES_KEPT) differs from the layout (make eco2-spares, then copy)"; exit 1; }

# The spare list on a hand-made cluster with six faults, each to be named
ECO2_SPARES_BAD := tests/cases/spares_eco2_bad
eco2-spares-bad:
	@mkdir -p $(ECO2_CHECKS)/bad
	@if $(PYTHON_EXE) checks/spares_used.py $(ECO2_SPARES_BAD).csv $(ECO2_SPARES_BAD).def --used $(ECO2_SPARES_BAD)_used.csv \
	  --out $(ECO2_CHECKS)/bad/spares_used.csv > $(ECO2_CHECKS)/bad/spares_used.log 2>&1; then \
	  echo "eco2-spares-bad: the spare list passed a bad ECO"; exit 1; fi
	@for fault in "spare_0_nor2_1: missing" "spare_0_inv: moved" "spare_0_buf: resized" \
	  "spare_0_nand2_1: left with input B on n_in" "spare_0_aoi22: used as eco2_bad at .* not at its place" \
	  "spare_0_oai22: used as eco2_float, input B2 is floating"; do \
	  grep -E -q "FAIL $$fault" $(ECO2_CHECKS)/bad/spares_used.log || { cat $(ECO2_CHECKS)/bad/spares_used.log; \
	    echo "eco2-spares-bad: no line FAIL $$fault"; exit 1; }; done
	@if grep -q "eco2_good" $(ECO2_CHECKS)/bad/spares_used.log; then \
	  echo "eco2-spares-bad: the correct used spare eco2_good was named as a fault"; exit 1; fi
	@echo "eco2-spares-bad: all 6 faults named, log $(ECO2_CHECKS)/bad/spares_used.log"

# Masks that the ECO changes: shapes by layer, and cells (none may change)
eco2-masks: eco2
	$(PYTHON_EXE) flow/mask_diff.py $(MARGIN_BUILD)/recon.def $(ECO2_BUILD)/recon.def --out runs/eco2_masks.csv

# The mask table must fail a change that moves, resizes, removes or adds cells:
# the spare list's bad cluster against its clean one
eco2-masks-bad:
	@mkdir -p $(ECO2_CHECKS)/bad
	@if $(PYTHON_EXE) flow/mask_diff.py tests/cases/spares_floating.def $(ECO2_SPARES_BAD).def \
	  --out $(ECO2_CHECKS)/bad/masks.csv > $(ECO2_CHECKS)/bad/masks.log 2>&1; then \
	  echo "eco2-masks-bad: the mask table passed a change of cells"; exit 1; fi
	@grep -q "^cells,master or place,2,1,2$$" $(ECO2_CHECKS)/bad/masks.csv || { cat $(ECO2_CHECKS)/bad/masks.log; \
	  echo "eco2-masks-bad: failed, but not on 2 changed, 1 added and 2 removed cells"; exit 1; }
	@echo "eco2-masks-bad: rejected as it should: 2 cells changed, 1 added, 2 removed"
