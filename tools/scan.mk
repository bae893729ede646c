# Every input here is a result of the flow, read by path and never named as
# a prerequisite, so that these targets can't start a stage of the flow.

.PHONY: scan-shift scan-shift-fault clock-report views

SCAN_DIR = $(BUILD_DIR)/scan
SCAN_NETLIST ?= $(RESULTS)/3_place.v
SCAN_REPORT ?= $(REPORTS)/3_scan_chains.txt

# $(call scan_shift,NETLIST,FOLDER): shift through every chain of the
# netlist, in four states from X, with the kit's cell and memory models
define scan_shift
	test -f $(1) || { echo "SCAN FAIL no netlist $(1)"; exit 1; }
	test -f $(SCAN_REPORT) || { echo "SCAN FAIL no stitching report $(SCAN_REPORT)"; exit 1; }
	test ! $(1) -ot $(SCAN_REPORT) || { echo "SCAN FAIL $(1) is older than $(SCAN_REPORT)"; exit 1; }
	mkdir -p $(2)
	tclsh tests/scan/scan_chains.tcl $(SCAN_REPORT) $(1) $(2)/scan_chains.vh $(SCAN_CHAINS)
	{ echo +define+FUNCTIONAL; echo +incdir+$(2); echo +define+SCAN_TOP=$(TOP); realpath $(KIT_MODELS) $(1) tests/scan/hussar_feq_scan_tb.sv; } > $(2)/files.f
	TIMEFORMAT='scan shift simulation: %1R s'; time { $(SIM_EXE) sim -f $(2)/files.f --top hussar_feq_scan_tb \
	    --timescale 1ns/1ps -nospecify --threads $(TOOL_THREADS) > $(2)/run.log 2>&1; echo $$? > $(2)/status; }
	grep '^SCAN' $(2)/run.log || tail -20 $(2)/run.log
endef

scan-shift:
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))
	[ $$(cat $(SCAN_DIR)/status) -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/run.log

# The same simulation on a copy of the netlist with one link broken (cut,
# skip or invert) must fail on that chain alone.
SCAN_FAULT ?= cut
SCAN_FAULT_CHAIN ?= 3

scan-shift-fault:
	test -f $(SCAN_NETLIST) || { echo "SCAN FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_DIR)/fault
	tclsh tests/scan/cut_link.tcl $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_FAULT_CHAIN) $(SCAN_FAULT) \
	    $(SCAN_DIR)/fault/netlist.v
	$(call scan_shift,$(SCAN_DIR)/fault/netlist.v,$(SCAN_DIR)/fault)
	[ $$(cat $(SCAN_DIR)/fault/status) -ne 0 ]
	grep -q '^SCAN FAIL chain $(SCAN_FAULT_CHAIN) ' $(SCAN_DIR)/fault/run.log
	grep -q '^SCAN FAIL 1 of $(SCAN_CHAINS) chains' $(SCAN_DIR)/fault/run.log
	@echo "scan shift fails on the $(SCAN_FAULT) link of chain $(SCAN_FAULT_CHAIN) alone"

# Liberty of each corner, cells first
VIEWS_DIR = $(BUILD_DIR)/views
CORNERS_LIBERTY_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
CORNERS_LIBERTY_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
CORNERS_LIBERTY_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# $(call layout_session,SCRIPT,CORNER,DATABASE,LOG,SETTINGS): one corner in
# a session of its own, since a session with both mixes their clock latency
define layout_session
	env LIBERTY_FILES="$(strip $(CORNERS_LIBERTY_$(2)))" CORNER=$(2) DATABASE=$(3) \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SET_RC=$(PLATFORM_DIR)/setRC.tcl $(5) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(TOOL_THREADS) flow/$(1).tcl > $(4) 2>&1 \
	    || { tail -20 $(4); exit 1; }
endef

CLOCK_DB ?= $(RESULTS)/6_final.odb

clock-report:
	test -f $(CLOCK_DB) || { echo "clock report: no database $(CLOCK_DB)"; exit 1; }
	mkdir -p $(VIEWS_DIR)/logs
	$(call layout_session,clock_report,slow,$(CLOCK_DB),$(VIEWS_DIR)/logs/clock_slow.log,\
	    CONSTRAINTS=$(CURDIR)/constraints/func.sdc CLOCK_GAP_LIMIT=$(CLOCK_GAP_LIMIT) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CLOCK_REPORT=$(VIEWS_DIR)/clock_insertion_slow.txt)
	$(call layout_session,clock_report,fast,$(CLOCK_DB),$(VIEWS_DIR)/logs/clock_fast.log,\
	    CONSTRAINTS=$(CURDIR)/constraints/func.sdc CLOCK_GAP_LIMIT=$(CLOCK_GAP_LIMIT) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CLOCK_REPORT=$(VIEWS_DIR)/clock_insertion_fast.txt)
	$(call layout_session,clock_report,typ,$(CLOCK_DB),$(VIEWS_DIR)/logs/clock_typ.log,\
	    CONSTRAINTS=$(CURDIR)/constraints/func.sdc CLOCK_GAP_LIMIT=$(CLOCK_GAP_LIMIT) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CLOCK_REPORT=$(VIEWS_DIR)/clock_insertion_typ.txt)
	for corner in slow typ fast; do cat $(VIEWS_DIR)/clock_insertion_$$corner.txt; echo; done > $(VIEWS_DIR)/clock_insertion.txt
	cat $(VIEWS_DIR)/clock_insertion.txt

VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final_filled.gds
VIEWS_FILES = $(TOP).gds $(TOP).lef $(TOP).v $(TOP).sdc $(TOP)_pins.csv \
    $(foreach corner,slow typ fast,$(TOP)_$(corner).lib $(TOP)_$(corner).spef)
VIEWS_SETTINGS = CONSTRAINTS=$(VIEWS_DIR)/constraints/func.sdc VIEW_DIR=$(VIEWS_DIR)

# sign-off's parasitics of each corner, which the views take as they are
VIEWS_PARASITICS ?= $(BUILD_DIR)/signoff/$(GRADE)/parasitics
VIEWS_SPEF_slow = $(VIEWS_PARASITICS)/slow_1p08V_125C.spef
VIEWS_SPEF_fast = $(VIEWS_PARASITICS)/fast_1p32V_m40C.spef
VIEWS_SPEF_typ = $(VIEWS_PARASITICS)/typ_1p20V_25C.spef

# Every view is written afresh from the signed-off database and sign-off's
# parasitics, then listed with its checksum. A view that is missing or empty
# fails the target, and so do parasitics older than the database.
views:
	test -f $(VIEWS_DB) || { echo "views: no database $(VIEWS_DB)"; exit 1; }
	for spef in $(VIEWS_SPEF_slow) $(VIEWS_SPEF_fast) $(VIEWS_SPEF_typ); do \
	    test -s $$spef || { echo "views: no sign-off parasitics $$spef"; exit 1; }; \
	    test ! $$spef -ot $(VIEWS_DB) || { echo "views: $$spef is older than $(VIEWS_DB)"; exit 1; }; \
	done
	test -f $(VIEWS_GDS) || { echo "views: no GDS at $(VIEWS_GDS)"; exit 1; }
	test ! $(VIEWS_GDS) -ot $(VIEWS_DB) || { echo "views: $(VIEWS_GDS) is older than $(VIEWS_DB)"; exit 1; }
	mkdir -p $(VIEWS_DIR)/constraints $(VIEWS_DIR)/logs
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES) SHA256SUMS)
	for sdc in func interface; do \
	    sed '/^[[:space:]]*set_driving_cell/d' constraints/$$sdc.sdc > $(VIEWS_DIR)/constraints/$$sdc.sdc; \
	done
	! grep -n set_driving_cell $(VIEWS_DIR)/constraints/*.sdc
	$(call layout_session,views,slow,$(VIEWS_DB),$(VIEWS_DIR)/logs/views_slow.log,\
	    $(VIEWS_SETTINGS) SIGNOFF_SPEF=$(VIEWS_SPEF_slow) VIEW_COMMON=1 CHIP_CONSTRAINTS=$(CURDIR)/constraints/func.sdc)
	$(call layout_session,views,fast,$(VIEWS_DB),$(VIEWS_DIR)/logs/views_fast.log,$(VIEWS_SETTINGS) SIGNOFF_SPEF=$(VIEWS_SPEF_fast))
	$(call layout_session,views,typ,$(VIEWS_DB),$(VIEWS_DIR)/logs/views_typ.log,$(VIEWS_SETTINGS) SIGNOFF_SPEF=$(VIEWS_SPEF_typ))
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).gds
	for view in $(VIEWS_FILES); do \
	    test -s $(VIEWS_DIR)/$$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	cd $(VIEWS_DIR) && sha256sum $(VIEWS_FILES) > SHA256SUMS
	cat $(VIEWS_DIR)/SHA256SUMS

# The worst setup path into each endpoint at the slow corner, on sign-off's
# parasitics, grouped by the units of start and end point
# (flow/path_classes.py). PATHS_COMPARE names another list of the same form,
# such as that of an earlier release, to set beside each class.
PATHS_DB ?= $(VIEWS_DB)
PATHS_SPEF ?= $(VIEWS_SPEF_slow)
PATHS_CONSTRAINTS ?= $(CURDIR)/constraints/func.sdc
PATHS_DIR ?= $(BUILD_DIR)/path_classes
PATHS_SLACK_MAX ?= 2.5
PATHS_COUNT ?= 30000
PATHS_COMPARE ?=

.PHONY: path-classes
path-classes:
	test -f $(PATHS_DB) || { echo "path classes: no database $(PATHS_DB)"; exit 1; }
	test -s $(PATHS_SPEF) || { echo "path classes: no parasitics $(PATHS_SPEF)"; exit 1; }
	mkdir -p $(PATHS_DIR)
	rm -f $(PATHS_DIR)/paths_slow.txt $(PATHS_DIR)/classes_slow.txt
	$(call layout_session,path_classes,slow,$(PATHS_DB),$(PATHS_DIR)/path_classes_slow.log,\
	    PATHS_SPEF=$(PATHS_SPEF) CONSTRAINTS=$(PATHS_CONSTRAINTS) PATHS_LIST=$(PATHS_DIR)/paths_slow.txt \
	    PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) PATHS_COUNT=$(PATHS_COUNT))
	python3 flow/path_classes.py $(PATHS_DIR)/paths_slow.txt --top 40 \
	    $(if $(PATHS_COMPARE),--compare $(PATHS_COMPARE)) > $(PATHS_DIR)/classes_slow.txt
	cat $(PATHS_DIR)/classes_slow.txt
