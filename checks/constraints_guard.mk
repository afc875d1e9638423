# Own timing checks held to the release's limits (Known weaknesses item 53)
# The bus plan (checks/bus_plan.tcl, checks/bus_plan_bits.tcl), clock groups,
# idle power and SRAM slack (flow/sram_slack.tcl) checks call
# checks/constraints_guard.tcl right after they read their constraints. With
# CHECK_LIMITS set, the guard reads back from the timer each clock's period
# and the delay derate on every SRAM macro, compares them with the figures of
# that limits file (checks/limits_timing.py), and fails the check on a
# difference:
#   clock_groups: FAIL: clk period 1.000 ns read, the limits give 0.900 ns
#
# Variables
#   CHECK_LIMITS  the release's sign-off limits file. Empty, the default: the
#                 guard is off and says so in the log. Releases 1.0 to 1.6 pass
#                 none, so that their checks run and write their committed
#                 tables exactly as before; Known weaknesses item 53 stays
#                 open for them. Release 1.7 adds CHECK_LIMITS=$(GUARD_LIMITS)
#                 to the variables of its checks, checks-bad and SRAM slack
#                 runs (eco/wide_checks.mk).
#   GUARD_LIMITS  the limits of the bad runs below: release 1.7's.
#   GUARD_SDC     the release's constraints, first file first.
#   GUARD_DEF     a placed DEF of the release's layout (a routed one needs its
#                 SPEF for the bus plan): release 1.6's (make compact-place)
#                 until release 1.7 has a layout; release 1.7's limits give
#                 release 1.6's clocks and SRAM derate.
#   GUARD_PLAN    a bus plan of the bit-by-bit rule, read before the layout.
#
# check-constraints_guard-bad is not in checks-bad, so that the bad targets of
# releases 1.2 to 1.6 run as before; release 1.7's bad target names both.
# checks/checks.mk includes this file; eco/wide_checks.mk may include it too.
ifndef CONSTRAINTS_GUARD_MK
CONSTRAINTS_GUARD_MK := 1

CHECK_LIMITS ?=
export CHECK_LIMITS
GUARD_LIMITS ?= signoff/recon_wide.limits.toml
GUARD_SDC    ?= flow/recon.fast.sdc flow/recon.func.sdc flow/recon.crossings.sdc
GUARD_DEF    ?= build/recon_compact/4_place.def
GUARD_PLAN   ?= checks/bus_plan_compact.csv

# The bad cases of checks.mk on small hand-made layouts keep their own clocks
# (tests/cases/checks/checks_bad.sdc, clk at 1,000 ps) and have no macro: the
# guard would stop them before the fault that each is made to show. They run
# without it, and so does the layout against a faulty bus plan, whose fault is
# the plan's.
check-bus_plan-bad check-bus_plan_margin-bad check-clock_groups-bad: override CHECK_LIMITS :=

# Each check's guard on two bad inputs, on a placed database:
# - default: the release's constraints without flow/recon.fast.sdc, as
#   release 1.6's checks first ran (clk at 1,000 ps, the SRAMs at 10%); the
#   guard must name the period and the derate. The file is taken out by name:
#   release 1.7's constraints now start with flow/recon.hresetn.sdc;
# - derate: the release's constraints, then
#   tests/cases/checks/constraints_derate_bad.sdc (the SRAMs at 30%); the
#   guard must name the derate and pass the period.
GUARD_DEFAULT_SDC = $(filter-out flow/recon.fast.sdc,$(GUARD_SDC))
GUARD_DERATE_SDC  = $(GUARD_SDC) $(CHECK_CASES)/constraints_derate_bad.sdc
GUARD_PERIOD_FAIL = FAIL: clk period [0-9.]+ ns read, the limits give [0-9.]+ ns
GUARD_DERATE_FAIL = FAIL: SRAM derate .* read on fakeram[a-z0-9_]+ \([0-9]+ macros\), the limits give [0-9.]+%
GUARD_PERIOD_PASS = clk period [0-9.]+ ns read, as the limits give
GUARD_OUT         = $(CHECKS_OUT)/bad/guard

# One script's command: $(call guard_run,SCRIPT VARIABLES,SDC)
guard_run = CHECK_DEF=$(GUARD_DEF) CHECK_SPEF= CHECK_LIMITS=$(GUARD_LIMITS) CHECK_SDC="$(2)" $(1)
GUARD_SCRIPTS := bus_plan bus_plan_bits clock_groups idle_power sram_slack
guard_bus_plan      = CHECK_PLAN=checks/bus_plan.csv CHECK_OUT=$(GUARD_OUT)/bus_plan.csv CHECK_REPORT=$(GUARD_OUT)/bus_plan.txt $(CHECK_TCL) checks/bus_plan.tcl
guard_bus_plan_bits = CHECK_PLAN=$(GUARD_PLAN) CHECK_OUT=$(GUARD_OUT)/bus_plan_bits.csv CHECK_REPORT=$(GUARD_OUT)/bus_plan_bits.txt $(CHECK_TCL) checks/bus_plan_bits.tcl
guard_clock_groups  = CHECK_CORNER=SS CHECK_OUT=$(GUARD_OUT)/clock_groups.txt $(CHECK_TCL) checks/clock_groups.tcl
guard_idle_power    = CHECK_WORK=$(GUARD_OUT) $(CHECK_TCL) checks/idle_power.tcl
guard_sram_slack    = CHECK_CORNER=SS CHECK_OUT=$(GUARD_OUT)/sram_slack.tsv $(LAYPNR) -threads $(CHECK_THREADS) -exit flow/sram_slack.tcl

.PHONY: check-constraints_guard-bad $(foreach name,$(GUARD_SCRIPTS),check-constraints_guard-$(name)-bad)
check-constraints_guard-bad: $(foreach name,$(GUARD_SCRIPTS),check-constraints_guard-$(name)-bad)
	@echo "check-constraints_guard-bad: $(words $(GUARD_SCRIPTS)) scripts, each failed on the default and the derate case"

$(foreach name,$(GUARD_SCRIPTS),check-constraints_guard-$(name)-bad): check-constraints_guard-%-bad:
	@test -f $(GUARD_DEF) || { echo "FAIL cannot run: no DEF $(GUARD_DEF) (make compact-place)"; exit 2; }
	@mkdir -p $(GUARD_OUT)
	$(call check_bad,constraints_guard_$*_default,$(call guard_run,$(guard_$*),$(GUARD_DEFAULT_SDC)),$(GUARD_PERIOD_FAIL))
	@grep -E -q "$(GUARD_DERATE_FAIL)" $(CHECKS_OUT)/bad/constraints_guard_$*_default.log \
	  || { echo "check-constraints_guard-$*-bad: the default case's wrong derate is not named"; exit 1; }
	$(call check_bad,constraints_guard_$*_derate,$(call guard_run,$(guard_$*),$(GUARD_DERATE_SDC)),$(GUARD_DERATE_FAIL))
	@grep -E -q "$(GUARD_PERIOD_PASS)" $(CHECKS_OUT)/bad/constraints_guard_$*_derate.log \
	  || { echo "check-constraints_guard-$*-bad: the derate case did not read the release's period"; exit 1; }

endif
