# Unit-bench kills of release 1.6's sign-off mutants (signoff/recon_compact.toml)
# that the top-level bench cannot see. On the mended RTL sign-off's draw
# leaves four survivors: 7 (the MC clock gate's enable stuck at 1), 25 (an
# SRAM clock gate's enable stuck at 1, as in release 1.5), 94 ('~read_ack_q'
# inverted where the core's read word loads) and 97 (u_port_r.tail_q
# inverted). Each target applies one mutant to a copy of the patched RTL that
# make compact-source writes, and shows that its unit bench
# (tests/unit/ctl/run_compact.sh: clock, port, read_word; 25's is
# tests/unit/ctl/run_lowpower.sh's sram_gate) passes on the patched RTL and
# fails on the copy.
COMPACT_MUTANT_KILLS := 7 25 94 97
COMPACT_MUTANTS_OUT  ?= build/mutants-compact
COMPACT_MUTANTS_SRC  ?= build/recon_compact/rtl

# Refresh the patched copy first where eco/compact.mk is read before this file
COMPACT_MUTANTS_DEPS := $(if $(COMPACT_BUILD),compact-source)

.PHONY: compact-mutant-kills compact-mutant-kills-bad $(foreach id,$(COMPACT_MUTANT_KILLS),compact-mutant-kill-$(id))

compact-mutant-kills: $(foreach id,$(COMPACT_MUTANT_KILLS),compact-mutant-kill-$(id))

$(foreach id,$(COMPACT_MUTANT_KILLS),compact-mutant-kill-$(id)): compact-mutant-kill-%: $(COMPACT_MUTANTS_DEPS)
	RELEASE=1.6 SRC=$(COMPACT_MUTANTS_SRC) OUT=$(COMPACT_MUTANTS_OUT) sh tests/mutants/kill.sh $*

# Run the script on an equal change in the same line: it must report the
# mutant as not killed
compact-mutant-kills-bad: $(COMPACT_MUTANTS_DEPS)
	@mkdir -p $(COMPACT_MUTANTS_OUT)
	@echo "compact-mutant-kills-bad: running on an equal change, log $(COMPACT_MUTANTS_OUT)/kill-bad.log"
	@if RELEASE=1.6 SRC=$(COMPACT_MUTANTS_SRC) OUT=$(COMPACT_MUTANTS_OUT) sh tests/mutants/kill.sh swap \
	  > $(COMPACT_MUTANTS_OUT)/kill-bad.log 2>&1; then \
	  echo "compact-mutant-kills-bad: the script passed an equal change"; exit 1; fi
	@grep "not killed" $(COMPACT_MUTANTS_OUT)/kill-bad.log || { tail -5 $(COMPACT_MUTANTS_OUT)/kill-bad.log; \
	  echo "compact-mutant-kills-bad: the script failed, but not for the expected reason"; exit 1; }
	@echo "compact-mutant-kills-bad: rejected as it should"
