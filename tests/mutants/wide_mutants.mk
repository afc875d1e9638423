# Unit-bench kills of release 1.7's sign-off mutants (signoff/recon_wide.toml)
# that the top-level bench cannot see. Release 1.7's draw leaves four
# survivors: three in code that release 1.7 keeps as release 1.6 had it, 7
# (the MC clock gate's enable stuck at 1), 96 (u_port_r.tail_q inverted) and
# 26 (u_cb1's SRAM clock gate's enable stuck at 1), release 1.6's survivors
# 7, 96 and 25; and 93, '~read_ack_q' inverted where the core's read word
# loads, which only a check of the word against the acknowledge sees (sign-off
# runs its mutants without assertions). Each target applies one mutant to a
# copy of the patched RTL that make wide-source writes, and shows that its
# unit bench (tests/unit/ctl/run_wide.sh: clock, port, sram_gate, read_word)
# passes on the patched RTL and fails on the copy.
WIDE_MUTANT_KILLS := 7 96 26 93
WIDE_MUTANTS_OUT  ?= build/mutants-wide
WIDE_MUTANTS_SRC  ?= build/recon_wide/rtl

# Refresh the patched copy first where eco/wide.mk is read before this file
WIDE_MUTANTS_DEPS := $(if $(WIDE_BUILD),wide-source)

.PHONY: wide-mutant-kills wide-mutant-kills-bad $(foreach id,$(WIDE_MUTANT_KILLS),wide-mutant-kill-$(id))

wide-mutant-kills: $(foreach id,$(WIDE_MUTANT_KILLS),wide-mutant-kill-$(id))

$(foreach id,$(WIDE_MUTANT_KILLS),wide-mutant-kill-$(id)): wide-mutant-kill-%: $(WIDE_MUTANTS_DEPS)
	SRC=$(WIDE_MUTANTS_SRC) OUT=$(WIDE_MUTANTS_OUT) sh tests/mutants/kill_wide.sh $*

# Run the script on an equal change in the same line: it must report the
# mutant as not killed
wide-mutant-kills-bad: $(WIDE_MUTANTS_DEPS)
	@mkdir -p $(WIDE_MUTANTS_OUT)
	@echo "wide-mutant-kills-bad: running on an equal change, log $(WIDE_MUTANTS_OUT)/kill-bad.log"
	@if SRC=$(WIDE_MUTANTS_SRC) OUT=$(WIDE_MUTANTS_OUT) sh tests/mutants/kill_wide.sh swap \
	  > $(WIDE_MUTANTS_OUT)/kill-bad.log 2>&1; then \
	  echo "wide-mutant-kills-bad: the script passed an equal change"; exit 1; fi
	@grep "not killed" $(WIDE_MUTANTS_OUT)/kill-bad.log || { tail -5 $(WIDE_MUTANTS_OUT)/kill-bad.log; \
	  echo "wide-mutant-kills-bad: the script failed, but not for the expected reason"; exit 1; }
	@echo "wide-mutant-kills-bad: rejected as it should"
