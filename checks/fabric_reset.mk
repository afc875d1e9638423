# The fabric reset's timing into the bus state flops, releases 1.6 and 1.7
# "Eidsvoll-RECON interface", section Resets: hresetn rises synchronously to
# hclk. Two checks hold the layout to it:
# - checks/fabric_reset_timing.tcl: on the routed DEF at SS and at FF, with
#   the release's constraints, each of u_ahb.state_q, ready_q and read_req_q
#   has a setup check and a hold check from hresetn on hclk, with no exception;
# - checks/liberty_arcs.py: each corner's committed Liberty model gives
#   hresetn a setup_rising and a hold_rising arc on hclk.
# The bad cases: the release's constraints without flow/recon.hresetn.sdc
# (hresetn asynchronous, as in releases 1.0 to 1.5) on the same DEF, and
# release 1.5's Liberty model.
# Included by Makefile after eco/compact.mk and eco/wide.mk.
FABRIC_RESET_TCL = $(CHECK_TCL) checks/fabric_reset_timing.tcl

# $(call fabric_reset_check,NAME,DEF,SDC,VIEWS,OUT,PLAN)
define fabric_reset_check
	@mkdir -p $(5)
	FLOORPLAN_PLAN=$(6) CHECK_DEF=$(2) CHECK_SDC="$(3)" CHECK_CORNER=SS CHECK_OUT=$(5)/fabric_reset_timing_ss.txt $(FABRIC_RESET_TCL)
	FLOORPLAN_PLAN=$(6) CHECK_DEF=$(2) CHECK_SDC="$(3)" CHECK_CORNER=FF CHECK_OUT=$(5)/fabric_reset_timing_ff.txt $(FABRIC_RESET_TCL)
	python3 checks/liberty_arcs.py --pin hresetn --clock hclk $(4)/recon_ss.lib $(4)/recon_tt.lib $(4)/recon_ff.lib
	@echo "$(1): PASS"
endef

# $(call fabric_reset_bad,NAME,DEF,OUT,PLAN,SDC WITHOUT flow/recon.hresetn.sdc)
define fabric_reset_bad
	@mkdir -p $(3)/bad
	$(call check_bad,$(1)-timing,FLOORPLAN_PLAN=$(4) CHECK_DEF=$(2) CHECK_SDC="$(5)" CHECK_CORNER=FF CHECK_OUT=$(3)/bad/fabric_reset_timing.txt $(FABRIC_RESET_TCL),FAIL fabric_reset_timing: no hold check from hresetn to u_ahb.state_q)
	$(call check_bad,$(1)-liberty,python3 checks/liberty_arcs.py --pin hresetn --clock hclk views/fast/recon_ff.lib,FAIL liberty_arcs: views/fast/recon_ff.lib: hresetn has no hold_rising arc on hclk)
endef

.PHONY: check-compact-fabric-reset check-compact-fabric-reset-bad check-wide-fabric-reset check-wide-fabric-reset-bad
# The DEF to time: the routed layout's; CI passes release 1.7's placement
COMPACT_FABRIC_DEF ?= $(COMPACT_BUILD)/recon.def
WIDE_FABRIC_DEF    ?= $(WIDE_BUILD)/recon.def
check-compact-fabric-reset:
	$(call fabric_reset_check,check-compact-fabric-reset,$(COMPACT_FABRIC_DEF),$(COMPACT_SDC),$(COMPACT_VIEWS_KEPT),$(COMPACT_CHECKS),compact)
check-compact-fabric-reset-bad:
	$(call fabric_reset_bad,compact-fabric-reset,$(COMPACT_FABRIC_DEF),$(COMPACT_CHECKS),compact,$(FAST_SDC))
check-wide-fabric-reset:
	$(call fabric_reset_check,check-wide-fabric-reset,$(WIDE_FABRIC_DEF),$(WIDE_LAYOUT_SDC),views/wide,$(WIDE_BUILD)/checks,wide)
check-wide-fabric-reset-bad:
	$(call fabric_reset_bad,wide-fabric-reset,$(WIDE_FABRIC_DEF),$(WIDE_BUILD)/checks,wide,flow/recon.wide.sdc $(FAST_SDC))
