SHELL := /bin/bash
.DEFAULT_GOAL := ci

TOP := hussar_feq

# The speed grade at 9 ns and the block's own limits at 10 ns sign off one
# database. The flow, the views and the project's checks take the grade.
GRADE := hussar_feq_111
CONFIG := signoff/$(GRADE).toml
BLOCK_CONFIG := signoff/$(TOP).toml
BUILD := build
JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/fill.mk
include tools/scan.mk
include flow/views.mk

.PHONY: ci function rst model-check

model-check:
	python3 model/feq_model.py --selftest
	python3 tests/gen_cases.py --check

function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# every reStructuredText file of the repository, parsed by docutils
rst:
	python3 tests/rst_check.py

CI_STEPS := rst model-check function xcheck place check-floorplan early equivalence scan-shift

# the steps run in this order, and make stops at the first that fails
ci:
	@for step in $(CI_STEPS); do echo "== make $$step"; $(MAKE) --no-print-directory $$step || exit 1; done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# the routed netlist is also proved equal to the RTL before sign-off runs
signoff: equivalence-final
