# Unit-bench kills of release 1.4's sign-off mutants (signoff/recon_lowpower.toml)
# that the top-level bench cannot see, in the lines that the SRAM clock gate
# patch changed. Each target applies one mutant to a copy of the patched RTL
# that make lowpower-source writes, and shows that its unit bench passes on
# the patched RTL and fails on the copy. The mutant numbers are those of
# release 1.4's sign-off mutant report.
LP_MUTANT_KILLS := 25
LP_MUTANTS_OUT  ?= build/mutants-lowpower
LP_MUTANTS_SRC  ?= build/recon_lowpower/rtl

# Refresh the patched copy first where eco/lowpower.mk is read before this file
LP_MUTANTS_DEPS := $(if $(LP_BUILD),lowpower-source)

.PHONY: lowpower-mutant-kills lowpower-mutant-kills-bad $(foreach id,$(LP_MUTANT_KILLS),lowpower-mutant-kill-$(id))

lowpower-mutant-kills: $(foreach id,$(LP_MUTANT_KILLS),lowpower-mutant-kill-$(id))

$(foreach id,$(LP_MUTANT_KILLS),lowpower-mutant-kill-$(id)): lowpower-mutant-kill-%: $(LP_MUTANTS_DEPS)
	RELEASE=1.4 SRC=$(LP_MUTANTS_SRC) OUT=$(LP_MUTANTS_OUT) sh tests/mutants/kill.sh $*

# Run the script on an equal change in the same line: it must report the
# mutant as not killed
lowpower-mutant-kills-bad: $(LP_MUTANTS_DEPS)
	@mkdir -p $(LP_MUTANTS_OUT)
	@echo "lowpower-mutant-kills-bad: running on an equal change, log $(LP_MUTANTS_OUT)/kill-bad.log"
	@if RELEASE=1.4 SRC=$(LP_MUTANTS_SRC) OUT=$(LP_MUTANTS_OUT) sh tests/mutants/kill.sh swap \
	  > $(LP_MUTANTS_OUT)/kill-bad.log 2>&1; then \
	  echo "lowpower-mutant-kills-bad: the script passed an equal change"; exit 1; fi
	@grep "not killed" $(LP_MUTANTS_OUT)/kill-bad.log || { tail -5 $(LP_MUTANTS_OUT)/kill-bad.log; \
	  echo "lowpower-mutant-kills-bad: the script failed, but not for the expected reason"; exit 1; }
	@echo "lowpower-mutant-kills-bad: rejected as it should"
