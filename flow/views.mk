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

# The spare cells and the revision pairs are listed from the same database
# as the other views, and checksummed with them.
VIEWS_FILES += $(TOP)_spares.csv $(TOP)_revision.csv

# The lists alone from any placed or routed database, into a folder of
# their own
LISTS_DB ?= $(VIEWS_DB)
LISTS_DIR ?= $(BUILD_DIR)/spare_lists

.PHONY: spare-lists
spare-lists:
	test -f $(LISTS_DB) || { echo "spare lists: no database $(LISTS_DB)"; exit 1; }
	mkdir -p $(LISTS_DIR)
	rm -f $(LISTS_DIR)/$(TOP)_spares.csv $(LISTS_DIR)/$(TOP)_revision.csv
	$(call layout_session,spare_lists,slow,$(LISTS_DB),$(LISTS_DIR)/spare_lists.log,VIEW_DIR=$(LISTS_DIR))
	grep '^spare lists' $(LISTS_DIR)/spare_lists.log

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

# Size case of the next metal-only fix: for each unit, its registers and the
# share whose worst setup slack at the slow corner is below one and two hops
# of spare wiring, from the routed database and sign-off's parasitics at the
# product's core period.
SIZE_CASE_DB ?= $(VIEWS_DB)
SIZE_CASE_SPEF ?= $(VIEWS_SPEF_slow)
SIZE_CASE_DIR ?= $(BUILD_DIR)/size_case
SIZE_CASE_HOP ?= 0.4

.PHONY: size-case
size-case:
	test -f $(SIZE_CASE_DB) || { echo "size case: no database $(SIZE_CASE_DB)"; exit 1; }
	test -s $(SIZE_CASE_SPEF) || { echo "size case: no parasitics $(SIZE_CASE_SPEF)"; exit 1; }
	mkdir -p $(SIZE_CASE_DIR)
	rm -f $(SIZE_CASE_DIR)/$(GRADE).txt
	$(call layout_session,size_case,slow,$(SIZE_CASE_DB),$(SIZE_CASE_DIR)/$(GRADE).log,\
	    SIZE_CASE_SPEF=$(SIZE_CASE_SPEF) CONSTRAINTS=$(CURDIR)/constraints/func.sdc \
	    SIZE_CASE_HOP=$(SIZE_CASE_HOP) SIZE_CASE_TABLE=$(SIZE_CASE_DIR)/$(GRADE).txt)
	cat $(SIZE_CASE_DIR)/$(GRADE).txt
