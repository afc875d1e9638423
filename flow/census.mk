# Hold buffer census of the flow folder
# The Makefile includes this file. The census reads the stage databases, the
# scan chain list and the stage logs in $(BUILD) and writes
# $(BUILD)/hold_census.rst. CENSUS_RUN="run 15" names the run in it.
# Four threads, since the machine is shared.
CENSUS_BAD = $(BUILD)/hold_census_bad

.PHONY: hold-census hold-census-bad hold-census-takenback-bad

hold-census: THREADS = 4
hold-census:
	BUILD=$(BUILD) $(if $(CENSUS_RUN),CENSUS_RUN='$(CENSUS_RUN)') $(PNR_RUN) flow/hold_census.tcl

# The census must stop on a folder whose databases are missing, then on one
# whose databases are damaged; each run must fail for the expected reason.
hold-census-bad: THREADS = 4
hold-census-bad:
	@rm -rf $(CENSUS_BAD) && mkdir -p $(CENSUS_BAD)/missing/logs $(CENSUS_BAD)/damaged/logs
	@for db in 4_place 5_cts 6_groute 7_final; do echo "not a database" > $(CENSUS_BAD)/damaged/$$db.odb; done
	@touch $(CENSUS_BAD)/damaged/scan_chains.txt
	@for log in place cts route finish; do touch $(CENSUS_BAD)/damaged/logs/$$log.log; done
	@for case in missing damaged; do \
	  if BUILD=$(CENSUS_BAD)/$$case $(PNR_RUN) flow/hold_census.tcl > $(CENSUS_BAD)/$$case.log 2>&1; then \
	    echo "hold-census-bad: the census ran on $$case databases"; exit 1; fi; \
	  grep -E "hold_census: (database .* is missing|cannot read database)" $(CENSUS_BAD)/$$case.log \
	    || { tail -5 $(CENSUS_BAD)/$$case.log; echo "hold-census-bad: $$case failed, but not for the expected reason"; exit 1; }; \
	done
	@echo "hold-census-bad: stopped as it should"

# The census must count a taken-back repair's hold buffers out: on a copy of
# the folder whose route log lacks the RSZ-9930 line, the counts differ and
# the census stops. Only a folder whose route stage took a repair back
# (release 1.2's run 35) makes this case.
hold-census-takenback-bad: THREADS = 4
hold-census-takenback-bad:
	@grep -q "RSZ-9930" $(BUILD)/logs/route.log || { echo "hold-census-takenback-bad: $(BUILD)/logs/route.log takes no repair back"; exit 1; }
	@rm -rf $(CENSUS_BAD)/takenback && mkdir -p $(CENSUS_BAD)/takenback/logs
	@for file in 4_place.odb 5_cts.odb 6_groute.odb 7_final.odb 8_eco.odb scan_chains.txt; do \
	  test -e $(BUILD)/$$file && ln -s $(abspath $(BUILD))/$$file $(CENSUS_BAD)/takenback/$$file; done; true
	@cp $(BUILD)/logs/place.log $(BUILD)/logs/cts.log $(BUILD)/logs/finish.log $(BUILD)/logs/eco.log $(CENSUS_BAD)/takenback/logs/
	@grep -v "RSZ-9930" $(BUILD)/logs/route.log > $(CENSUS_BAD)/takenback/logs/route.log
	@if BUILD=$(CENSUS_BAD)/takenback $(PNR_RUN) flow/hold_census.tcl > $(CENSUS_BAD)/takenback.log 2>&1; then \
	  echo "hold-census-takenback-bad: the census passed a log without its taken-back line"; exit 1; fi
	@grep "counts differ from the logs: global route" $(CENSUS_BAD)/takenback.log \
	  || { tail -5 $(CENSUS_BAD)/takenback.log; echo "hold-census-takenback-bad: failed, but not on the counts"; exit 1; }
	@echo "hold-census-takenback-bad: stopped as it should"

# Hold buffers on flop D pins by clock branch (flow/hold_branches.tcl)
# Reads $(BUILD)/8_eco.odb at FF with CHECK_SDC and CHECK_SPEF when given,
# compares its count with the census record BRANCH_CENSUS
# ($(BUILD)/hold_census.rst unless given) and writes
# $(BUILD)/hold_branches.rst. BRANCH_RUN="run 55" names the run in it.
BRANCHES_BAD = $(BUILD)/hold_branches_bad

.PHONY: hold-branches hold-branches-bad

hold-branches: THREADS = 4
hold-branches:
	BUILD=$(BUILD) $(if $(CHECK_SDC),CHECK_SDC='$(CHECK_SDC)') $(if $(CHECK_SPEF),CHECK_SPEF=$(CHECK_SPEF)) \
	  $(if $(BRANCH_CENSUS),BRANCH_CENSUS=$(BRANCH_CENSUS)) $(if $(BRANCH_RUN),BRANCH_RUN='$(BRANCH_RUN)') \
	  $(PNR_RUN) flow/hold_branches.tcl

# The trace must stop, with exit 2, on a folder whose database is missing,
# then on one whose database is damaged; each run must fail for that reason.
hold-branches-bad: THREADS = 4
hold-branches-bad:
	@rm -rf $(BRANCHES_BAD) && mkdir -p $(BRANCHES_BAD)/missing $(BRANCHES_BAD)/damaged
	@echo "not a database" > $(BRANCHES_BAD)/damaged/8_eco.odb
	@for case in missing damaged; do touch $(BRANCHES_BAD)/$$case/hold_census.rst; done
	@for case in missing damaged; do \
	  BUILD=$(BRANCHES_BAD)/$$case CHECK_SPEF= CHECK_SDC= BRANCH_CENSUS= $(PNR_RUN) flow/hold_branches.tcl > $(BRANCHES_BAD)/$$case.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 2 ]; then tail -5 $(BRANCHES_BAD)/$$case.log; echo "hold-branches-bad: $$case database gave exit $$rc, not 2"; exit 1; fi; \
	  grep -E "hold_branches: (database .* is missing|cannot read database)" $(BRANCHES_BAD)/$$case.log \
	    || { tail -5 $(BRANCHES_BAD)/$$case.log; echo "hold-branches-bad: $$case failed, but not for the expected reason"; exit 1; }; \
	done
	@echo "hold-branches-bad: stopped as it should"
