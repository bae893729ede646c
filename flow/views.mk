# Checks of the hand-off views in $(VIEWS_DIR) against the layout, the
# documents and sign-off. They read every input by path, as the views target
# does, and build nothing.

.PHONY: check-views check-sums check-sdc check-lef check-footprint check-liberty check-liberty-slow check-liberty-fast

STA_EXE ?= sta
VIEWS_CHECK_DIR = $(VIEWS_DIR)/checks
VIEWS_DEF ?= $(RESULTS)/6_final.def
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(GRADE)
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
LIBERTY_TOLERANCE ?= 0.01

# Each product is held to its own frozen footprint and read in its own
# sections of the documents where they have one.
FOOTPRINT_REFERENCE_hussar_feq = flow/footprint_1_3.lef
FOOTPRINT_REFERENCE_hussar_feq_2k = flow/footprint_2k.lef
FOOTPRINT_REFERENCE ?= $(FOOTPRINT_REFERENCE_$(DESIGN))
DOCUMENT_SECTION_hussar_feq_2k = One-lane product
SDC_DOCUMENTS ?= doc/interface.rst doc/integration.rst doc/specification.rst

# Each check stops make at its first failure, so make -k runs them all.
check-views: check-sums check-sdc check-lef check-footprint check-liberty

check-sums:
	test -s $(VIEWS_DIR)/SHA256SUMS || { echo "views: no checksum list in $(VIEWS_DIR)"; exit 1; }
	cd $(VIEWS_DIR) && sha256sum --strict -c SHA256SUMS
	listed=$$(awk '{print $$2}' $(VIEWS_DIR)/SHA256SUMS | sort | tr '\n' ' '); \
	expected=$$(echo $(VIEWS_FILES) | tr ' ' '\n' | sort | tr '\n' ' '); \
	[ "$$listed" = "$$expected" ] || { echo "views: SHA256SUMS lists $$listed, not $$expected"; exit 1; }

check-sdc:
	tclsh flow/check_sdc.tcl $(VIEWS_DIR)/$(TOP).sdc $(VIEWS_DIR)/$(TOP)_pins.csv $(VIEWS_DIR)/$(TOP).v \
	    $(SDC_DOCUMENTS) signoff/$(GRADE).limits.toml $(if $(DOCUMENT_SECTION_$(DESIGN)),"$(DOCUMENT_SECTION_$(DESIGN))")

check-lef:
	$(PYTHON_EXE) flow/check_lef.py $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DEF) $(VIEWS_DIR)/$(TOP).gds \
	    $(VIEWS_DIR)/$(TOP)_pins.csv $(PLATFORM_DIR)/sg13g2.map $(TOP)

# Outline, pins, pin shapes and pin order must be those of the product's
# frozen footprint: release 1.3's for the two-lane block, so that the chip
# takes the speed grade in the same place, and run 24's for the one-lane
# product. Antenna figures and obstructions may differ, and the report lists
# each difference.
check-footprint:
	mkdir -p $(VIEWS_CHECK_DIR)
	$(PYTHON_EXE) flow/footprint.py check $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_pins.csv \
	    $(FOOTPRINT_REFERENCE) $(VIEWS_CHECK_DIR)/footprint.txt

# $(call timing_session,LOG,SETTINGS)
define timing_session
	env TOP=$(TOP) $(2) $(STA_EXE) -no_init -no_splash -exit -threads $(TOOL_THREADS) flow/check_liberty.tcl > $(1) 2>&1; \
	    status=$$?; grep '^liberty\|^LIBERTY' $(1) || tail -20 $(1); [ $$status -eq 0 ]
endef

# $(call liberty_check,CORNER): the corner's model in a wrapper against the
# block as sign-off timed it at that corner
define liberty_check
	test -s $(SIGNOFF_OUT)/timing/func/$(SIGNOFF_CORNER_$(1))/sta.tsv \
	    || { echo "LIBERTY FAIL $(1): no sign-off timing in $(SIGNOFF_OUT)"; exit 1; }
	$(call timing_session,$(VIEWS_CHECK_DIR)/block_$(1).log,CORNER=$(1) \
	    LIBERTY_FILES="$(strip $(CORNERS_LIBERTY_$(1)))" NETLIST=$(VIEWS_DIR)/$(TOP).v \
	    SPEF=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$(1)).spef CONSTRAINTS=$(CURDIR)/constraints/func.sdc \
	    FIGURES=$(VIEWS_CHECK_DIR)/block_$(1).txt OUTSIDE=$(VIEWS_CHECK_DIR)/outside_$(1).sdc)
	$(call timing_session,$(VIEWS_CHECK_DIR)/model_$(1).log,CORNER=$(1) \
	    CELL_LIBERTY=$(firstword $(CORNERS_LIBERTY_$(1))) MODEL=$(VIEWS_DIR)/$(TOP)_$(1).lib \
	    WRAPPER=$(VIEWS_CHECK_DIR)/wrapper_$(1).v FIGURES=$(VIEWS_CHECK_DIR)/block_$(1).txt \
	    OUTSIDE=$(VIEWS_CHECK_DIR)/outside_$(1).sdc TOLERANCE=$(LIBERTY_TOLERANCE) \
	    SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing/func/$(SIGNOFF_CORNER_$(1))/sta.tsv \
	    COMPARISON=$(VIEWS_CHECK_DIR)/liberty_$(1).txt)
endef

check-liberty: check-liberty-slow check-liberty-fast

check-liberty-slow check-liberty-fast: check-liberty-%:
	mkdir -p $(VIEWS_CHECK_DIR)
	$(call liberty_check,$*)
