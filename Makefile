SHELL := /bin/bash
.DEFAULT_GOAL := ci

# Two products are built from the same RTL and scripts: the two-lane block
# (DESIGN=hussar_feq, the default) and its one-lane product for the 2,048-carrier
# plans (DESIGN=hussar_feq_2k), each in a build folder of its own.
DESIGN ?= hussar_feq
BUILD := build
JOBS ?= 8

ifeq ($(DESIGN),hussar_feq)
# The speed grade at 9 ns and the block's own limits at 10 ns sign off one
# database. The flow, the views and the project's checks take the grade.
TOP := hussar_feq
GRADE := hussar_feq_111
BLOCK_CONFIG := signoff/$(TOP).toml
DESIGN_BUILD := $(BUILD)
SCAN_CHAINS := 8
export CORE_PERIOD := 9.0
else ifeq ($(DESIGN),hussar_feq_2k)
# one level at 10 ns, so the flow never repairs to the grade's period
TOP := hussar_feq_2k
GRADE := hussar_feq_2k
BLOCK_CONFIG :=
DESIGN_BUILD := $(BUILD)/hussar_feq_2k
SCAN_CHAINS := 5
export CORE_PERIOD := 10.0
else
$(error DESIGN is hussar_feq or hussar_feq_2k, not $(DESIGN))
endif
CONFIG := signoff/$(GRADE).toml

include tools/tools.mk
include flow/flow.mk
include flow/fill.mk
include tools/scan.mk
include tools/release_equivalence.mk
include flow/views.mk
include flow/spare_checks.mk

.PHONY: ci function rst model-check

model-check:
	python3 model/feq_model.py --selftest
	python3 tests/gen_cases.py --check

function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(DESIGN_BUILD)/signoff/function

# every reStructuredText file of the repository, parsed by docutils
rst:
	python3 tests/rst_check.py

CI_STEPS := rst model-check function xcheck place check-floorplan spare-checks early equivalence scan-shift
CI_STEPS_2K := function xcheck latency-bound place check-floorplan spare-checks early equivalence scan-shift

# the steps run in this order, the two-lane block's first, and make stops at
# the first that fails
# A step that ends with a line starting "OPEN" failed a check whose miss is
# listed in signoff/pending, and is counted apart from the steps that passed.
ci:
	@mkdir -p $(BUILD); passed=0; open=0; \
	for design in hussar_feq hussar_feq_2k; do \
	    if [ $$design = hussar_feq ]; then steps="$(CI_STEPS)"; else steps="$(CI_STEPS_2K)"; fi; \
	    for step in $$steps; do \
	        echo "== make DESIGN=$$design $$step"; \
	        $(MAKE) --no-print-directory DESIGN=$$design $$step 2>&1 | tee $(BUILD)/ci_step.log; \
	        [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	        if tail -n 1 $(BUILD)/ci_step.log | grep -q '^OPEN'; then open=$$((open + 1)); else passed=$$((passed + 1)); fi; \
	    done; \
	done; \
	echo "ci: $$passed passed, $$open open and listed in signoff/pending, 0 failed"

# make signoff builds and signs off both products, each with its project
# checks, and make signoff-design the one that DESIGN names. With -j2 the two
# products are built side by side, each in order, while their sign-off runs
# take turns (SIGNOFF_RUN). The routed netlist is proved equal to the RTL
# before sign-off runs.
.PHONY: signoff signoff-hussar_feq signoff-hussar_feq_2k
signoff: signoff-hussar_feq signoff-hussar_feq_2k

signoff-hussar_feq signoff-hussar_feq_2k: signoff-%:
	mkdir -p $(BUILD)
	set -o pipefail; $(MAKE) --no-print-directory -j1 DESIGN=$* signoff-design 2>&1 | tee $(BUILD)/signoff_$*.log

signoff-design: equivalence-final
