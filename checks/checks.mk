# Project checks of the targets that sign-off does not measure

CHECK_DEF      ?= build/recon/recon.def
CHECK_SYNTH    ?= build/recon/synth/recon.v
CHECK_SPEF     ?=
CHECK_DESIGN   ?= design.json
CHECK_THREADS  ?= 4
BUS_PLAN       ?= checks/bus_plan.csv
CHECK_SPARES   ?= 0
BUS_TABLE      ?= runs/bus_plan.csv
BUS_REPORT     ?= build/checks/bus_plan.txt
IDLE_WINDOWS   ?=
# IDLE_EXTRA="--macro-allowance-mw N" adds the block's idle ratio, macros included (release 1.4)
IDLE_EXTRA     ?=
FLOW_HOME      ?= /opt/orfs/flow
OPENROAD       ?= openroad
CHECKS_OUT     ?= build/checks
CHECK_CASES    := tests/cases/checks
CHECK_TCL      = $(OPENROAD) -threads $(CHECK_THREADS) -exit -no_init -no_splash
CHECK_NAMES    := utilisation slvt_share scan_chains scan_flush x_after_reset idle_power bus_plan clock_groups
export FLOW_HOME OPENROAD CHECK_THREADS

.PHONY: checks checks-bad $(foreach name,$(CHECK_NAMES),check-$(name) check-$(name)-bad)

checks: $(foreach name,$(CHECK_NAMES),check-$(name))
checks-bad: $(foreach name,$(CHECK_NAMES),check-$(name)-bad)

# Run a check on its bad case: $(call check_bad,NAME,COMMAND,EXPECTED LINE)
# It passes only when the check fails for the expected reason.
define check_bad
	@mkdir -p $(CHECKS_OUT)/bad
	@echo "check-$(1)-bad: running on its bad case, log $(CHECKS_OUT)/bad/$(1).log"
	@if $(2) > $(CHECKS_OUT)/bad/$(1).log 2>&1; then \
	  echo "check-$(1)-bad: the check passed a bad input"; exit 1; fi
	@grep -E "$(3)" $(CHECKS_OUT)/bad/$(1).log || { tail -5 $(CHECKS_OUT)/bad/$(1).log; \
	  echo "check-$(1)-bad: the check failed, but not for the expected reason"; exit 1; }
	@echo "check-$(1)-bad: rejected as it should"
endef

# Utilisation
check-utilisation:
	@mkdir -p $(CHECKS_OUT)
	CHECK_DEF=$(CHECK_DEF) CHECK_SPARES=$(CHECK_SPARES) $(if $(CHECK_UTIL_TARGET),CHECK_UTIL_TARGET=$(CHECK_UTIL_TARGET)) CHECK_OUT=$(CHECKS_OUT)/utilisation.txt $(CHECK_TCL) checks/utilisation.tcl
check-utilisation-bad:
	$(call check_bad,utilisation,CHECK_DEF=$(CHECK_CASES)/utilisation_bad.def $(if $(CHECK_UTIL_TARGET),CHECK_UTIL_TARGET=$(CHECK_UTIL_TARGET)) CHECK_OUT=$(CHECKS_OUT)/bad/utilisation.txt $(CHECK_TCL) checks/utilisation.tcl,FAIL utilisation)
	$(call check_bad,spares_floating,CHECK_DEF=tests/cases/spares_floating.def CHECK_SPARES=10 CHECK_OUT=$(CHECKS_OUT)/bad/spares_floating.txt $(CHECK_TCL) checks/utilisation.tcl,FAIL spares: input spare_0_nand2_0/B is floating)
	$(call check_bad,spares_none,CHECK_DEF=tests/cases/spares_none.def CHECK_SPARES=10 CHECK_OUT=$(CHECKS_OUT)/bad/spares_none.txt $(CHECK_TCL) checks/utilisation.tcl,FAIL spares: 0 spare cells)

# SLVT share
check-slvt_share:
	@mkdir -p $(CHECKS_OUT)
	python3 checks/slvt_share.py $(CHECK_DEF) --out $(CHECKS_OUT)/slvt_share.txt
check-slvt_share-bad:
	$(call check_bad,slvt_share,python3 checks/slvt_share.py $(CHECK_CASES)/slvt_share_bad.def --out $(CHECKS_OUT)/bad/slvt_share.txt,FAIL slvt_share)

# Scan chains
check-scan_chains:
	@mkdir -p $(CHECKS_OUT)
	python3 checks/scan_chains.py $(CHECK_DEF) --out $(CHECKS_OUT)/scan_chains.txt
check-scan_chains-bad:
	$(call check_bad,scan_chains,python3 checks/scan_chains.py $(CHECK_CASES)/scan_chains_bad.def --out $(CHECKS_OUT)/bad/scan_chains.txt,FAIL chain 15: ends on synchroniser first stage)

# Scan flush, with lengths and polarity from a fresh trace
# A trace that finds a miss still gives the chains, so only a trace that
# could not run stops the flush.
check-scan_flush:
	@mkdir -p $(CHECKS_OUT)
	python3 checks/scan_chains.py $(CHECK_DEF) --out $(CHECKS_OUT)/scan_trace.txt > $(CHECKS_OUT)/scan_trace.log || test $$? -eq 1
	python3 checks/scan_flush.py $(CHECK_DEF) --chains $(CHECKS_OUT)/scan_trace.json --work $(CHECKS_OUT)/flush --out $(CHECKS_OUT)/scan_flush.txt
check-scan_flush-bad:
	$(call check_bad,scan_flush,python3 checks/scan_flush.py $(CHECK_CASES)/scan_flush_bad.v --chains $(CHECK_CASES)/scan_flush_bad.json --work $(CHECKS_OUT)/bad/flush --out $(CHECKS_OUT)/bad/scan_flush.txt,FAIL scan_flush)

# Control outputs after reset, on the RTL, the synthesized netlist and the final DEF's
check-x_after_reset:
	@mkdir -p $(CHECKS_OUT)
	SIM4_RUN='$(SIM4_RUN)' python3 checks/x_after_reset.py --design-file $(CHECK_DESIGN) --out-dir $(CHECKS_OUT)
	SIM4_RUN='$(SIM4_RUN)' python3 checks/x_after_reset.py --netlist $(CHECK_SYNTH) --name synth --out-dir $(CHECKS_OUT)
	SIM4_RUN='$(SIM4_RUN)' python3 checks/x_after_reset.py --netlist $(CHECK_DEF) --name final --out-dir $(CHECKS_OUT)
check-x_after_reset-bad:
	$(call check_bad,x_after_reset,SIM4_RUN='$(SIM4_RUN)' python3 checks/x_after_reset.py --design $(CHECK_CASES)/x_after_reset_bad.sv --name bad,FAIL x_after_reset)

# Idle to workload power
# IDLE_WINDOWS="--window RUN FROM_NS TO_NS" stands in for a run that fails before its figures; the check still fails.
check-idle_power:
	@mkdir -p $(CHECKS_OUT)
	SIM4_RUN='$(SIM4_RUN)' python3 checks/idle_power.py $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) $(IDLE_WINDOWS) $(IDLE_EXTRA) \
	  --design-file $(CHECK_DESIGN) --work $(CHECKS_OUT)/power --out $(CHECKS_OUT)/idle_power.txt
check-idle_power-bad:
	$(call check_bad,idle_power,SIM4_RUN='$(SIM4_RUN)' python3 checks/idle_power.py $(CHECK_DEF) --from-log $(CHECK_CASES)/idle_power_bad.log --out $(CHECKS_OUT)/bad/idle_power.txt,FAIL idle_power: idle standard-cell power)


# Bus plan; writes the table that the bus plan document quotes
# The parasitics are the SS SPEF of the layout's own views, so that a clean
# build writes the committed table byte for byte. CHECK_SPEF overrides it.
BUS_SPEF ?= $(if $(CHECK_SPEF),$(CHECK_SPEF),$(dir $(CHECK_DEF))views/recon_ss.spef)
check-bus_plan:
	@mkdir -p $(CHECKS_OUT) $(dir $(BUS_TABLE)) $(dir $(BUS_REPORT))
	@if [ -f $(BUS_SPEF) ] && [ $(CHECK_DEF) -nt $(BUS_SPEF) ]; then echo "FAIL cannot run: $(BUS_SPEF) is older than $(CHECK_DEF)"; exit 2; fi
	CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(BUS_SPEF) CHECK_PLAN=$(BUS_PLAN) CHECK_OUT=$(BUS_TABLE) CHECK_REPORT=$(BUS_REPORT) $(CHECK_TCL) checks/bus_plan.tcl

# Bus plan bad cases: a long bus missing from the plan, then the real layout
# against a plan that names u_rec as an end of u_lf.mbbf_wdata, which only its
# scan hops reach
check-bus_plan-bad:
	$(call check_bad,bus_plan,CHECK_DEF=$(CHECK_CASES)/bus_plan_bad.def CHECK_SDC=$(CHECK_CASES)/checks_bad.sdc CHECK_PLAN=$(CHECK_CASES)/bus_plan_bad.csv CHECK_OUT=$(CHECKS_OUT)/bad/bus_plan.csv CHECK_REPORT=$(CHECKS_OUT)/bad/bus_plan.txt $(CHECK_TCL) checks/bus_plan.tcl,is not in the plan)
	sed 's/^\(u_lf\.mbbf_wdata,[^,]*,[^,]*,[^,]*\)/\1 u_rec/' $(BUS_PLAN) > $(CHECKS_OUT)/bad/bus_plan_scan.csv
	grep -q '^u_lf\.mbbf_wdata,.* u_rec,' $(CHECKS_OUT)/bad/bus_plan_scan.csv
	$(call check_bad,bus_plan_scan,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(BUS_SPEF) CHECK_PLAN=$(CHECKS_OUT)/bad/bus_plan_scan.csv CHECK_OUT=$(CHECKS_OUT)/bad/bus_plan_scan_table.csv CHECK_REPORT=$(CHECKS_OUT)/bad/bus_plan_scan.txt $(CHECK_TCL) checks/bus_plan.tcl,u_lf.mbbf_wdata runs .*the plan .* u_rec$$)

# Bus plan of release 1.2, bit by bit, on the layout's own SS SPEF
# The SPEF must lie in the layout's build folder and be no older than the DEF.
BUS_MARGIN_BUILD  ?= build/recon_margin
BUS_MARGIN_DEF    ?= $(BUS_MARGIN_BUILD)/recon.def
BUS_MARGIN_SPEF   ?= $(BUS_MARGIN_BUILD)/views/recon_ss.spef
BUS_MARGIN_SDC    ?= flow/recon.margin.sdc flow/recon.func.sdc flow/recon.crossings.sdc
BUS_MARGIN_PLAN   ?= checks/bus_plan_margin.csv
BUS_MARGIN_TABLE  ?= runs/bus_plan_margin.csv
BUS_MARGIN_REPORT ?= $(CHECKS_OUT)/bus_plan_margin.txt
BUS_MARGIN_RUN     = CHECK_SDC="$(BUS_MARGIN_SDC)" $(CHECK_TCL) checks/bus_plan_bits.tcl
.PHONY: check-bus_plan_margin check-bus_plan_margin-bad
check-bus_plan_margin:
	@mkdir -p $(dir $(BUS_MARGIN_TABLE)) $(dir $(BUS_MARGIN_REPORT))
	CHECK_DEF=$(BUS_MARGIN_DEF) CHECK_SPEF=$(BUS_MARGIN_SPEF) CHECK_PLAN=$(BUS_MARGIN_PLAN) CHECK_OUT=$(BUS_MARGIN_TABLE) CHECK_REPORT=$(BUS_MARGIN_REPORT) $(BUS_MARGIN_RUN)

# Bad cases: a small layout whose long bus has no row, then the layout
# against a copy of the plan with five faults, one a row
check-bus_plan_margin-bad:
	$(call check_bad,bus_plan_margin_small,CHECK_DEF=$(CHECK_CASES)/bus_plan_bad.def CHECK_SPEF= CHECK_SDC=$(CHECK_CASES)/checks_bad.sdc CHECK_PLAN=$(CHECK_CASES)/bus_plan_margin_bad.csv CHECK_OUT=$(CHECKS_OUT)/bad/bus_plan_margin_small.csv CHECK_REPORT=$(CHECKS_OUT)/bad/bus_plan_margin_small.txt $(CHECK_TCL) checks/bus_plan_bits.tcl,FAIL bus_plan: u_a.data_q .* is not in the plan)
	python3 $(CHECK_CASES)/bus_plan_margin_bad.py $(BUS_MARGIN_PLAN) --table $(BUS_MARGIN_TABLE) --out $(CHECKS_OUT)/bad/bus_plan_margin.csv --expect $(CHECKS_OUT)/bad/bus_plan_margin.expect
	$(call check_bad,bus_plan_margin,CHECK_DEF=$(BUS_MARGIN_DEF) CHECK_SPEF=$(BUS_MARGIN_SPEF) CHECK_PLAN=$(CHECKS_OUT)/bad/bus_plan_margin.csv CHECK_OUT=$(CHECKS_OUT)/bad/bus_plan_margin_table.csv CHECK_REPORT=$(CHECKS_OUT)/bad/bus_plan_margin.txt $(BUS_MARGIN_RUN),FAIL bus_plan: [0-9]+ differences)
	@while read -r pattern; do grep -E -q "$$pattern" $(CHECKS_OUT)/bad/bus_plan_margin.log \
	  || { echo "check-bus_plan_margin-bad: no line $$pattern"; exit 1; }; done < $(CHECKS_OUT)/bad/bus_plan_margin.expect
	@echo "check-bus_plan_margin-bad: all $$(wc -l < $(CHECKS_OUT)/bad/bus_plan_margin.expect) faults found"

# Clock groups at SS and FF
check-clock_groups:
	@mkdir -p $(CHECKS_OUT)
	CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=SS CHECK_OUT=$(CHECKS_OUT)/clock_groups_ss.txt $(CHECK_TCL) checks/clock_groups.tcl
	CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=FF CHECK_OUT=$(CHECKS_OUT)/clock_groups_ff.txt $(CHECK_TCL) checks/clock_groups.tcl
check-clock_groups-bad:
	$(call check_bad,clock_groups,CHECK_DEF=$(CHECK_CASES)/clock_groups_bad.def CHECK_SDC=$(CHECK_CASES)/checks_bad.sdc CHECK_OUT=$(CHECKS_OUT)/bad/clock_groups.txt $(CHECK_TCL) checks/clock_groups.tcl,drives no flop)

# Own timing checks held to the release's limits (Known weaknesses item 53):
# CHECK_LIMITS, empty by default, and the guard's bad runs
include checks/constraints_guard.mk
