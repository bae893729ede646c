# hussar_feq block build
#
# make ci        what CI runs: function checks, flow to global placement,
#                floorplan check, early sign-off, equivalence
# make signoff   every stage to GDS, then the whole sign-off and own checks
# make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)

SHELL := /bin/bash
.DEFAULT_GOAL := ci

TOP := hussar_feq
CONFIG := signoff/$(TOP).toml
BUILD := build
JOBS ?= 8

include tools/tools.mk
include flow/flow.mk

.PHONY: ci function early signoff

function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

ci: function xcheck place check-floorplan early equivalence
