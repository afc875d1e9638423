# Placement legality of release 1.7's final layout, in laypnr
# Sign-off's placement check gives its legal item no verdict on release 1.7:
# the check_placement that it runs stops on a vector range check (512 against
# 479) where whole row positions hold no row, as they do between the three
# rows under the line stores and the rows above release 1.7's macros
# (signoff/pending). checks/placement_legal.tcl stands in: laypnr's
# check_placement on the ECO stage's database, from which the stage writes
# recon.def. The bad case moves one cell a tenth of a site off its site.
# Included by Makefile after eco/wide.mk.
PLACEMENT_LEGAL_ODB ?= $(WIDE_BUILD)/8_eco.odb

.PHONY: check-wide-placement-legal check-wide-placement-legal-bad
check-wide-placement-legal:
	@mkdir -p $(WIDE_BUILD)/checks
	ODB=$(PLACEMENT_LEGAL_ODB) laypnr -exit checks/placement_legal.tcl > $(WIDE_BUILD)/checks/placement_legal.log 2>&1 || \
	  { tail -20 $(WIDE_BUILD)/checks/placement_legal.log; echo "check-wide-placement-legal: FAIL"; exit 1; }
	@grep "^placement_legal:" $(WIDE_BUILD)/checks/placement_legal.log
	@grep -q "^placement_legal: PASS" $(WIDE_BUILD)/checks/placement_legal.log || \
	  { echo "check-wide-placement-legal: FAIL, no verdict"; exit 1; }
check-wide-placement-legal-bad:
	$(call check_bad,wide-placement-legal,BAD=1 ODB=$(PLACEMENT_LEGAL_ODB) laypnr -exit checks/placement_legal.tcl,check_placement: DPL-0033)
