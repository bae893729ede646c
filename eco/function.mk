ECO_DIR = $(BUILD_DIR)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tests.patch
ECO_SUMS = $(ECO_DIR)/inputs.sha256

# runs whose case files the change must leave as release 1.2 has them
ECO_KEPT_RUNS = workload mixed backpressure frame_ends crossings reset_core reset_cfg \
    reset_both sweep short_symbols axi_tables

.PHONY: eco-src eco-inputs
eco-src: $(ECO_SRC)/.done

# the checksums are rewritten only when a patch or a frozen source changes, so
# the copy is redone for a change of content and not for a new date
$(ECO_SUMS): eco-inputs
	@:

eco-inputs:
	mkdir -p $(ECO_DIR)
	{ sha256sum $(ECO_PATCHES) eco/function.mk; \
	  find rtl tb model tests -type f ! -name '*.pyc' -print0 | LC_ALL=C sort -z | xargs -0 sha256sum; } \
	    > $(ECO_SUMS).new
	if cmp -s $(ECO_SUMS).new $(ECO_SUMS); then rm $(ECO_SUMS).new; else mv $(ECO_SUMS).new $(ECO_SUMS); fi

$(ECO_SRC)/.done: $(ECO_SUMS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	rm -f $(ECO_SRC)/tests/cases/*.hex

# a hunk that needs fuzz fails, and rejects are not kept
	for file in $(ECO_PATCHES); do \
	    log=$(ECO_DIR)/$$(basename $$file .patch).log; \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -i $(CURDIR)/$$file > $$log 2>&1 || { cat $$log; echo "eco: $$file does not apply"; exit 1; }; \
	    if grep -qiE 'fuzz|fail|reject' $$log; then cat $$log; echo "eco: $$file does not apply cleanly"; exit 1; fi; \
	done

	$(PYTHON_EXE) $(ECO_SRC)/model/feq_model.py --selftest
	$(PYTHON_EXE) $(ECO_SRC)/tests/gen_cases.py > $(ECO_DIR)/gen_cases.log
	test -s $(ECO_SRC)/tests/cases/arith.stim.hex
	test -s $(ECO_SRC)/tests/cases/arith.exp.hex

	for run in $(ECO_KEPT_RUNS); do \
	    for kind in stim exp; do \
	        cmp tests/cases/$$run.$$kind.hex $(ECO_SRC)/tests/cases/$$run.$$kind.hex \
	            || { echo "eco: $$run.$$kind.hex differs from release 1.2"; exit 1; }; \
	    done; \
	done
	@echo "eco: $(words $(ECO_KEPT_RUNS)) runs' cases equal release 1.2"
	touch $@
