# Hold buffer census of the flow folder
# The Makefile includes this file. The census reads the stage databases, the
# scan chain list and the stage logs in $(BUILD) and writes
# $(BUILD)/hold_census.rst. CENSUS_RUN="run 15" names the run in it.
# Four threads, since the machine is shared.
CENSUS_BAD = $(BUILD)/hold_census_bad

.PHONY: hold-census hold-census-bad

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
