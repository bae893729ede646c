# The floorplan check on copies of a placed database, one left whole and each
# other with one rule of the spare cells or revision pairs broken by
# flow/spare_faults.tcl. The whole copy must pass, and every broken one must
# fail with a line that names its rule and cell and that the whole copy does
# not print. The database is read by path, so these targets never start a
# stage of the flow.

SPARE_CHECK_DB ?= $(RESULTS)/3_place.odb
SPARE_CHECK_DIR = $(BUILD_DIR)/spare_checks
SPARE_FAULTS = cluster flop pair-missing pair-apart untied tie-load scan-data scan-enable gated-clock \
    reset output
SPARE_CASES = whole $(SPARE_FAULTS)
SPARE_WHOLE_LOG = $(SPARE_CHECK_DIR)/whole/logs/ihp-sg13g2/$(TOP)/base/3_check_floorplan.log

.PHONY: spare-checks $(addprefix spare-check-,$(SPARE_CASES))

spare-checks: $(addprefix spare-check-,$(SPARE_CASES))
	@cat $(foreach case,$(SPARE_CASES),$(SPARE_CHECK_DIR)/$(case)/verdict)
	@total=$(words $(SPARE_CASES)); \
	    good=$$(cat $(foreach case,$(SPARE_CASES),$(SPARE_CHECK_DIR)/$(case)/verdict) | grep -c ': as expected'); \
	    echo "spare checks of $(TOP): $$good of $$total as expected, on $(SPARE_CHECK_DB)"; \
	    [ $$good -eq $$total ]

# $(call spare_copy,CASE): the copy of the case checked, with the check's
# exit status in $$status, its log in $$log and its report in $$report. A
# copy that cannot be made ends the recipe with its verdict.
define spare_copy
	rm -rf $(SPARE_CHECK_DIR)/$(1)
	mkdir -p $(SPARE_CHECK_DIR)/$(1)/results/ihp-sg13g2/$(TOP)/base
	@work=$(SPARE_CHECK_DIR)/$(1); base=$$work/results/ihp-sg13g2/$(TOP)/base; \
	log=$$work/logs/ihp-sg13g2/$(TOP)/base/3_check_floorplan.log; \
	report=$$work/reports/ihp-sg13g2/$(TOP)/base/3_check_floorplan.txt; \
	if ! test -f $(SPARE_CHECK_DB); then \
	    echo "spare check $(1): not run, no database $(SPARE_CHECK_DB)" | tee $$work/verdict; exit 0; \
	fi; \
	if ! cp $(SPARE_CHECK_DB:.odb=.sdc) $$base/3_place.sdc; then \
	    echo "spare check $(1): not run, no constraints beside $(SPARE_CHECK_DB)" | tee $$work/verdict; exit 0; \
	fi; \
	if ! SPARE_FAULT=$(1) SOURCE_DB=$(SPARE_CHECK_DB) FAULT_DB=$$base/3_place.odb FAULT_LINE=$$work/expected \
	    $(OPENROAD_EXE) -exit -no_init -threads $(TOOL_THREADS) flow/spare_faults.tcl > $$work/fault.log 2>&1; then \
	    echo "spare check $(1): not run, the copy could not be made (see $$work/fault.log)" | tee $$work/verdict; exit 0; \
	fi; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	    WORK_HOME=$$work > /dev/null 2>&1; status=$$?; \
	line=$$(cat $$work/expected);
endef

spare-check-whole:
	$(call spare_copy,whole) \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $$report)" = "0 faults" ]; then \
	    echo "spare check whole: as expected, the check passes with 0 faults"; \
	else \
	    echo "spare check whole: WRONG, the check fails on the whole database ($$(tail -1 $$report 2>/dev/null))"; \
	fi | tee $$work/verdict

$(addprefix spare-check-,$(SPARE_FAULTS)): spare-check-%: spare-check-whole
	$(call spare_copy,$*) \
	if [ $$status -ne 0 ] && grep -qF -- "$$line" $$log; then \
	    if grep -qF -- "$$line" $(SPARE_WHOLE_LOG); then \
	        echo "spare check $*: WRONG, the whole database already reports \"$$line\""; \
	    else \
	        echo "spare check $*: as expected, $$(grep -F -- "$$line" $$log | head -1)"; \
	    fi; \
	else \
	    echo "spare check $*: WRONG, the check did not report \"$$line\" (status $$status)"; \
	fi | tee $$work/verdict
