# Release 1.3 hand-off views
# The same views and comparisons as make margin-views, from the ECO's routed
# database, with the 45% SRAM derate read ahead of every mode SDC.
# eco/eco2.mk includes this file after it sets ECO2_BUILD.
ECO2_DB          ?= $(ECO2_BUILD)/9_eco2.odb
ECO2_VIEWS_KEPT  ?= views/eco2

.PHONY: eco2-views eco2-views-copy

# Build the views into ECO2_BUILD/views and compare them with the ECO layout
# Four threads, as margin-views, since the machine is shared.
eco2-views: eco2
	@$(MAKE) --no-print-directory -f flow/views.mk views-build views-check BUILD=$(ECO2_BUILD) VIEW_DB=$(ECO2_DB) \
	  SDC_FIRST=flow/recon.margin.sdc THREADS=4 PYTHON_EXE=$(PYTHON_EXE)

# Copy the built LEF, Liberty, SDC and pins view into the committed folder
# signoff/recon_eco2.views.toml holds the committed files equal to the built ones.
eco2-views-copy: eco2-views
	@mkdir -p $(ECO2_VIEWS_KEPT)
	cp $(ECO2_BUILD)/views/recon.lef $(ECO2_BUILD)/views/recon_*.lib $(ECO2_BUILD)/views/recon_*_*.sdc \
	  $(ECO2_BUILD)/views/recon_pins.def $(ECO2_VIEWS_KEPT)/
