# Unit-bench kills of release 1.5's sign-off mutants (signoff/recon_fast.toml)
# that the top-level bench cannot see. Release 1.5's RTL is release 1.4's, and
# sign-off draws the same mutants: survivor 25 is an SRAM clock gate's enable
# stuck at 1. Each target applies one mutant to a copy of the patched RTL that
# make fast-source writes, and shows that its unit bench passes on the patched
# RTL and fails on the copy.
FAST_MUTANT_KILLS := 25
FAST_MUTANTS_OUT  ?= build/mutants-fast
FAST_MUTANTS_SRC  ?= build/recon_fast/rtl

# Refresh the patched copy first where eco/fast.mk is read before this file
FAST_MUTANTS_DEPS := $(if $(FAST_BUILD),fast-source)

.PHONY: fast-mutant-kills fast-mutant-kills-bad $(foreach id,$(FAST_MUTANT_KILLS),fast-mutant-kill-$(id))

fast-mutant-kills: $(foreach id,$(FAST_MUTANT_KILLS),fast-mutant-kill-$(id))

$(foreach id,$(FAST_MUTANT_KILLS),fast-mutant-kill-$(id)): fast-mutant-kill-%: $(FAST_MUTANTS_DEPS)
	RELEASE=1.5 SRC=$(FAST_MUTANTS_SRC) OUT=$(FAST_MUTANTS_OUT) sh tests/mutants/kill.sh $*

# Run the script on an equal change in the same line: it must report the
# mutant as not killed
fast-mutant-kills-bad: $(FAST_MUTANTS_DEPS)
	@mkdir -p $(FAST_MUTANTS_OUT)
	@echo "fast-mutant-kills-bad: running on an equal change, log $(FAST_MUTANTS_OUT)/kill-bad.log"
	@if RELEASE=1.5 SRC=$(FAST_MUTANTS_SRC) OUT=$(FAST_MUTANTS_OUT) sh tests/mutants/kill.sh swap \
	  > $(FAST_MUTANTS_OUT)/kill-bad.log 2>&1; then \
	  echo "fast-mutant-kills-bad: the script passed an equal change"; exit 1; fi
	@grep "not killed" $(FAST_MUTANTS_OUT)/kill-bad.log || { tail -5 $(FAST_MUTANTS_OUT)/kill-bad.log; \
	  echo "fast-mutant-kills-bad: the script failed, but not for the expected reason"; exit 1; }
	@echo "fast-mutant-kills-bad: rejected as it should"
