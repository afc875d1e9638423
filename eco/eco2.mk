# Release 1.3: metal-only ECO on release 1.2's routed layout (run 36)
# The frozen rtl/ and tb/, and release 1.1's patches, stay as they are. make
# copies release 1.1's patched copy (ECO1_BUILD) into ECO2_BUILD and applies
# the patches of eco/eco2/rtl and eco/eco2/tb to the copy.
ECO2_BUILD       := build/recon_eco2
ECO2_RTL_PATCHES := $(sort $(wildcard eco/eco2/rtl/*.patch))
ECO2_TB_PATCHES  := $(sort $(wildcard eco/eco2/tb/*.patch))
ECO2_FILES        = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco2/design.json"))["files"]))')

.PHONY: eco2-source eco2-synth

# Patched copy of the RTL and the bench
eco2-source: eco1-source
	@BUILD=$(ECO2_BUILD) $(STAGE) eco2_source $(ECO2_BUILD)/rtl/recon.sv \
	  "$(ECO1_BUILD)/stamps/eco1_source $(ECO2_RTL_PATCHES) $(ECO2_TB_PATCHES) eco/eco2/apply.sh" \
	  sh eco/eco2/apply.sh $(ECO1_BUILD) $(ECO2_BUILD) "$(ECO2_RTL_PATCHES)" "$(ECO2_TB_PATCHES)"

# Reference netlist of the mended RTL, by the same synthesis script as
# releases 1.0 and 1.1 (no derate file: synthesis sets no SRAM timing)
eco2-synth: eco2-source
	@$(MAKE) --no-print-directory synth BUILD=$(ECO2_BUILD) RTL_FILES="$(ECO2_FILES)" SDC_FIRST= FLOORPLAN_PLAN=

# Run 36's routed database: the start of the ECO (make margin rebuilds it)
ECO2_START_BUILD := $(MARGIN_BUILD)
# The ECO's thread count is pinned, as release 1.2's layout's is
ECO2_THREADS := 8
SETUP_MARGIN := flow/setup.tcl flow/report.tcl flow/recon.margin.sdc flow/recon.func.sdc flow/recon.crossings.sdc

.PHONY: eco2-start eco2-edit eco2-finish eco2

eco2-start:
	@$(MAKE) --no-print-directory margin

# The change on spare cells, routed incrementally
eco2-edit: eco2-start eco2-synth
	@BUILD=$(ECO2_BUILD) ECO2_START=$(ECO2_START_BUILD)/8_eco.odb SDC_FIRST=flow/recon.margin.sdc THREADS=$(ECO2_THREADS) \
	  $(STAGE) eco2_edit $(ECO2_BUILD)/9_eco2_edit.odb \
	  "$(ECO2_START_BUILD)/8_eco.odb views/margin/recon_spares.csv flow/eco2.tcl flow/eco2_spares.tcl $(SETUP_MARGIN)" \
	  $(LAYPNR) -threads $(ECO2_THREADS) -exit flow/eco2.tcl

# Extraction, timing and the final database, DEF and netlist
eco2-finish: eco2-edit
	@BUILD=$(ECO2_BUILD) SDC_FIRST=flow/recon.margin.sdc THREADS=$(ECO2_THREADS) \
	  $(STAGE) eco2_finish $(ECO2_BUILD)/recon.def \
	  "$(ECO2_BUILD)/9_eco2_edit.odb flow/eco2_finish.tcl $(SETUP_MARGIN)" \
	  $(LAYPNR) -threads $(ECO2_THREADS) -exit flow/eco2_finish.tcl

# GDS of the ECO layout
eco2: eco2-finish
	@BUILD=$(ECO2_BUILD) $(STAGE) gds $(ECO2_BUILD)/recon.gds "$(ECO2_BUILD)/recon.def flow/stream.py" \
	  $(PYTHON_EXE) flow/stream.py $(ECO2_BUILD)/recon.def $(ECO2_BUILD)/recon.gds

# Release 1.3 views and checks
include eco/eco2_views.mk
include eco/eco2_checks.mk

# The frozen table's exceptions must be the spare flops that the change used
.PHONY: check-eco2-frozen check-eco2-frozen-bad
check-eco2-frozen: eco2-edit
	@python3 flow/eco2_frozen.py $(ECO2_BUILD)/eco2_spares_used.csv signoff/recon_eco2.frozen.toml

# Its bad case: a table that misses one flop must fail
check-eco2-frozen-bad: eco2-edit
	@mkdir -p $(ECO2_BUILD)/bad
	@sed 's/"spare_72_flop", //' signoff/recon_eco2.frozen.toml > $(ECO2_BUILD)/bad/frozen.toml
	@if python3 flow/eco2_frozen.py $(ECO2_BUILD)/eco2_spares_used.csv $(ECO2_BUILD)/bad/frozen.toml; then \
	  echo "check-eco2-frozen-bad: FAIL: the bad table passed"; exit 1; \
	else echo "check-eco2-frozen-bad: the bad table fails, as it must"; fi

# README picture of release 1.3's routed layout, the ECO's cells marked:
# make eco2-picture PICTURE_RUN='run 39'
.PHONY: eco2-picture
eco2-picture: eco2
	PICTURE_ECO=$(ECO2_BUILD)/eco2_spares_used.csv $(PYTHON_EXE) flow/picture.py $(ECO2_BUILD)/recon.def doc/layout.png "$(PICTURE_RUN)"
