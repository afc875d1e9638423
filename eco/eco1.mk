# Release 1.1: functional ECO on release 1.0's routed database
# The frozen rtl/ and tb/ stay as they are; make copies them into
# ECO1_BUILD and applies the patches of eco/rtl and eco/tb to the copy.
ECO1_BUILD   := build/recon_eco1
ECO1_RTL_PATCHES := $(sort $(wildcard eco/rtl/*.patch))
ECO1_TB_PATCHES  := $(sort $(wildcard eco/tb/*.patch))
ECO1_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco1-source eco1-synth

# Patched copy of the RTL and the bench
eco1-source:
	@BUILD=$(ECO1_BUILD) $(STAGE) eco1_source $(ECO1_BUILD)/rtl/recon.sv \
	  "$(shell find rtl tb -type f | sort) $(ECO1_RTL_PATCHES) $(ECO1_TB_PATCHES) eco/apply.sh" \
	  sh eco/apply.sh $(ECO1_BUILD) "$(ECO1_RTL_PATCHES)" "$(ECO1_TB_PATCHES)"

# Reference netlist of the mended RTL, by the same synthesis script
eco1-synth: eco1-source
	@$(MAKE) --no-print-directory synth BUILD=$(ECO1_BUILD) RTL_FILES="$(ECO1_FILES)" SDC_FIRST= FLOORPLAN_PLAN=

# Release 1.0's routed database and netlist: the start of the ECO
ECO1_START_BUILD := build/recon
ECO1_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach file,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(file))) \
  $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: eco1-start eco1-patch eco1-edit eco1-repair eco1

eco1-start:
	@$(MAKE) --no-print-directory eco BUILD=$(ECO1_START_BUILD)

# Netlist change: the mended RTL's cones that release 1.0 lacks
eco1-patch: eco1-start eco1-synth
	@mkdir -p $(ECO1_BUILD)/patch
	@BUILD=$(ECO1_BUILD) $(STAGE) eco1_patch $(ECO1_BUILD)/patch/edits.tcl \
	  "$(ECO1_START_BUILD)/recon.final.v $(ECO1_BUILD)/synth/recon.v eco/care1.txt eco/changed1.txt eco/whole1.txt flow/eco1_patch.py" \
	  python3 flow/eco1_patch.py $(ECO1_START_BUILD)/recon.final.v $(ECO1_BUILD)/synth/recon.v eco/care1.txt eco/changed1.txt eco/whole1.txt \
	  $(ECO1_BUILD)/patch $(ECO1_LIBS)

# The change on release 1.0's routed database, placed and routed
eco1-edit: eco1-patch
	@BUILD=$(ECO1_BUILD) ECO1_START=$(ECO1_START_BUILD)/8_eco.odb ECO1_PATCH=$(ECO1_BUILD)/patch/edits.tcl \
	  $(STAGE) eco1_edit $(ECO1_BUILD)/9_eco1_edit.odb \
	  "$(ECO1_START_BUILD)/8_eco.odb $(ECO1_BUILD)/patch/edits.tcl flow/eco1.tcl $(SETUP)" $(PNR_RUN) flow/eco1.tcl

# Hold and setup on extracted wires
eco1-repair: eco1-edit
	@BUILD=$(ECO1_BUILD) $(STAGE) eco1_repair $(ECO1_BUILD)/recon.def \
	  "$(ECO1_BUILD)/9_eco1_edit.odb flow/eco1_repair.tcl $(SETUP)" $(PNR_RUN) flow/eco1_repair.tcl

# GDS of the ECO layout
eco1: eco1-repair
	@BUILD=$(ECO1_BUILD) $(STAGE) gds $(ECO1_BUILD)/recon.gds "$(ECO1_BUILD)/recon.def flow/stream.py" \
	  $(PYTHON_EXE) flow/stream.py $(ECO1_BUILD)/recon.def $(ECO1_BUILD)/recon.gds

# Frozen table of the ECO's sign-off: generated from the patch list
.PHONY: eco1-frozen check-eco1-frozen
eco1-frozen: eco1-patch
	python3 flow/eco1_frozen.py $(ECO1_BUILD)/patch/patch.txt signoff/recon_eco1.frozen.toml

# The committed table must name what the patch removed and added
check-eco1-frozen: eco1-patch
	@python3 flow/eco1_frozen.py $(ECO1_BUILD)/patch/patch.txt $(ECO1_BUILD)/patch/frozen.toml
	@cmp -s $(ECO1_BUILD)/patch/frozen.toml signoff/recon_eco1.frozen.toml \
	  && echo "check-eco1-frozen: signoff/recon_eco1.frozen.toml matches the patch" \
	  || { echo "check-eco1-frozen: FAIL: signoff/recon_eco1.frozen.toml differs from the patch (make eco1-frozen)"; exit 1; }

include eco/eco1_views.mk
include eco/eco1_checks.mk

# README picture of release 1.1's routed layout: make eco1-picture PICTURE_RUN='run 28'
.PHONY: eco1-picture
eco1-picture: eco1
	$(PYTHON_EXE) flow/picture.py $(ECO1_BUILD)/recon.def doc/layout.png "$(PICTURE_RUN)"
