# Unit-bench kills of sign-off mutants that the top-level bench cannot see
# Each target applies one mutant to a copy of the RTL and shows that its unit
# bench passes on the RTL and fails on the copy.
MUTANT_KILLS := 7 95
MUTANTS_OUT  ?= build/mutants

.PHONY: mutant-kills mutant-kills-bad $(foreach id,$(MUTANT_KILLS),mutant-kill-$(id))

mutant-kills: $(foreach id,$(MUTANT_KILLS),mutant-kill-$(id))

$(foreach id,$(MUTANT_KILLS),mutant-kill-$(id)): mutant-kill-%:
	OUT=$(MUTANTS_OUT) sh tests/mutants/kill.sh $*

# Run the script on an equal change: it must report the mutant as not killed
mutant-kills-bad:
	@mkdir -p $(MUTANTS_OUT)
	@echo "mutant-kills-bad: running on an equal change, log $(MUTANTS_OUT)/kill-bad.log"
	@if OUT=$(MUTANTS_OUT) sh tests/mutants/kill.sh swap > $(MUTANTS_OUT)/kill-bad.log 2>&1; then \
	  echo "mutant-kills-bad: the script passed an equal change"; exit 1; fi
	@grep "not killed" $(MUTANTS_OUT)/kill-bad.log || { tail -5 $(MUTANTS_OUT)/kill-bad.log; \
	  echo "mutant-kills-bad: the script failed, but not for the expected reason"; exit 1; }
	@echo "mutant-kills-bad: rejected as it should"
