# Release 1.3 is release 1.2's routed database with the floor on the
# variance (VAR_FLOOR) put in by an ECO. The frozen design builds as before,
# and every target here starts from its final database.

ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/eco
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/eco
ECO_REPORTS := $(ECO_DIR)/reports
ECO_RTL_FILES = $(sort $(addprefix $(ECO_SRC)/,$(RTL_FILES)) $(ECO_SRC)/rtl/feq_floor_select.v)
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(TOP)_eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco

# The registers whose next state the new address changes: the write and
# read errors, read data bits 17 to 0, and the new floor. Their cones in the
# registers are copied from the patched RTL's synthesis.
ECO_REGISTERS := u_regs\.(write_error|read_error|s_axi_rdata\[([0-9]|1[0-7])\]|var_floor\[[0-9]+\])\$$.*

# setup slack that the ECO's repair aims to keep in hand on placement
# estimates, for the difference to the extracted wires
ECO_SETUP_MARGIN ?= 0.3

.PHONY: eco eco-synth eco-checks eco-equivalence eco-scan-shift eco-clock-report eco-port-stubs \
    eco-utilization eco-xcheck eco-fill-check eco-run eco-views eco-check-views eco-density \
    eco-fill-timing eco-frozen-bench eco-timing eco-compare eco-signoff eco-picture eco-units-picture

# synthesis of the patched RTL, for the cones and for the equivalence check
$(ECO_DIR)/synth/$(TOP).v: $(ECO_SRC)/.done tools/synth.tcl $(SDC_FILES)
	$(call synthesize,2,$(ECO_DIR)/synth,constraints/flow.sdc,$(ECO_RTL_FILES))

# the floor selection alone, as the small netlist that each lane takes
$(ECO_DIR)/floor/feq_floor_select.v: $(ECO_SRC)/.done tools/synth_module.tcl eco/floor_select.sdc
	$(call synthesize_module,feq_floor_select,$(ECO_DIR)/floor,eco/floor_select.sdc,$(ECO_SRC)/rtl/feq_floor_select.v)

eco-synth: $(ECO_DIR)/synth/$(TOP).v $(ECO_DIR)/floor/feq_floor_select.v

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/synth/$(TOP).v $(ECO_DIR)/floor/feq_floor_select.v $(SYNTH_DIR)/lanes2/$(TOP).v eco/eco_patch.py
	set -o pipefail; $(PYTHON_EXE) eco/eco_patch.py --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --old $(SYNTH_DIR)/lanes2/$(TOP).v --new $(ECO_DIR)/synth/$(TOP).v --floor $(ECO_DIR)/floor/feq_floor_select.v \
	    --registers '$(ECO_REGISTERS)' --out $@ | tee $(ECO_DIR)/patch.log

# $(call eco_script,NAME): a script of eco/ on the ECO's databases, with the
# flow's settings
define eco_script
	mkdir -p $(ECO_REPORTS)
	env ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_SCRIPTS=$(CURDIR)/eco ECO_DIR=$(ECO_REPORTS) \
	    ECO_SCAN_REPORT=$(REPORTS)/3_scan_chains.txt ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/$(1).tcl RUN_LOG_NAME_STEM=eco_$(1) > /dev/null \
	    || { tail -30 $(ECO_LOGS)/eco_$(1).log; exit 1; }
endef

# the start: release 1.2's final database and its constraints
$(ECO_RESULTS)/eco_0_start.odb: $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	cp $< $@

# netlist edits, places, scan, clock, repair and global routes, a database
# after each step; then detailed routing with antenna repair
$(ECO_RESULTS)/eco_4_global_route.odb: $(ECO_RESULTS)/eco_0_start.odb $(ECO_DIR)/patch.tcl eco/edit.tcl
	$(call eco_script,edit)
	grep '^eco:' $(ECO_LOGS)/eco_edit.log

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_4_global_route.odb eco/route.tcl
	$(call eco_script,route)

# the flow's final report and GDS, as for the frozen design
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v &: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

# the kit's fill and the fill stage's tiles, with the frozen design's settings
ECO_FILL_WORK := $(ECO_DIR)/fill
$(ECO_RESULTS)/6_final_filled.gds: $(ECO_RESULTS)/6_final.gds flow/fill.py
	rm -rf $(ECO_FILL_WORK) && mkdir -p $(ECO_FILL_WORK)
	set -o pipefail; $(FILL_ENV) $(PYTHON_EXE) flow/fill.py run $< $(ECO_FILL_WORK)/filled.gds --work $(ECO_FILL_WORK) \
	    $(FILL_MACROS) --shifts $(FILL_SHIFTS) $(FILL_TILES) | tee $(ECO_FILL_WORK)/run.log
	set -o pipefail; $(PYTHON_EXE) flow/fill.py check $< $(ECO_FILL_WORK)/filled.gds $(FILL_MACROS) | tee $(ECO_FILL_WORK)/check.log
	mv $(ECO_FILL_WORK)/filled.gds $@

eco: $(ECO_RESULTS)/6_final_filled.gds
	ls -l $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final_filled.gds
	cat $(ECO_REPORTS)/added.txt | wc -l
	cat $(ECO_REPORTS)/removed.txt | wc -l

# the routed netlist of the ECO against the patched RTL, a full proof
ECO_EQUIV_DIR = $(ECO_DIR)/equivalence
eco-equivalence: $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/synth/$(TOP).v
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/inputs
	EQUIV_NETLIST=$(ECO_EQUIV_DIR)/inputs/netlist.v $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/export_final.tcl \
	    RUN_LOG_NAME_STEM=6_export_final > /dev/null || { tail -30 $(ECO_LOGS)/6_export_final.log; exit 1; }
	cp -r $(ECO_DIR)/synth/stages $(ECO_EQUIV_DIR)/inputs/stages
	$(call equivalence_reference,$(ECO_EQUIV_DIR)/inputs/reference.v,$(ECO_RTL_FILES))
	$(call equivalence_check,$(ECO_EQUIV_DIR))

# every chain shifted through, with the cfg_clk chain's new length
eco-scan-shift: $(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
	    SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt SCAN_DIR=$(ECO_DIR)/scan

eco-clock-report: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_RESULTS)/6_final.odb VIEWS_DIR=$(ECO_DIR)/views

eco-port-stubs: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_stubs.tcl RUN_LOG_NAME_STEM=6_port_stubs > /dev/null \
	    || { tail -30 $(ECO_LOGS)/6_port_stubs.log; exit 1; }
	grep '^port stubs' $(ECO_LOGS)/6_port_stubs.log

eco-utilization: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/utilization.tcl RUN_LOG_NAME_STEM=6_utilization > /dev/null \
	    || { tail -30 $(ECO_LOGS)/6_utilization.log; exit 1; }
	cat $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/eco/6_utilization.txt

eco-xcheck: $(ECO_SRC)/.done
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)" XCHECK_DIR=$(ECO_DIR)/xcheck

eco-fill-check: $(ECO_RESULTS)/6_final_filled.gds
	$(PYTHON_EXE) flow/fill.py check $(ECO_RESULTS)/6_final.gds $< $(FILL_MACROS)

eco-run: $(ECO_RESULTS)/6_final_filled.gds $(ECO_DIR)/synth/$(TOP).v
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_eco

eco-views:
	$(MAKE) --no-print-directory views VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_GDS=$(ECO_RESULTS)/6_final_filled.gds \
	    VIEWS_DIR=$(ECO_DIR)/views VIEWS_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics

eco-check-views:
	$(MAKE) --no-print-directory -k check-views VIEWS_DIR=$(ECO_DIR)/views VIEWS_DEF=$(ECO_RESULTS)/6_final.def \
	    SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# the kit's density deck on the ECO's filled GDS
eco-density: $(ECO_RESULTS)/6_final_filled.gds
	signoff run signoff/$(TOP)_eco_density.toml -j $(SIGNOFF_JOBS) --only drc --out $(BUILD)/signoff/eco_density

eco-fill-timing:
	$(MAKE) --no-print-directory fill-timing SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	    FILL_TIMING_GDS=$(ECO_RESULTS)/6_final_filled.gds FILL_TIMING_DIR=$(ECO_DIR)/fill_timing

# release 1.2's bench, cases and all, on the ECO's RTL, its synthesis and
# its routed netlist
eco-frozen-bench: $(ECO_RESULTS)/6_final.def $(ECO_DIR)/synth/$(TOP).v
	signoff run signoff/$(TOP)_eco_frozen_bench.toml -j $(SIGNOFF_JOBS) --only design,bench,gatesim \
	    --out $(BUILD)/signoff/eco_frozen_bench

eco-picture: $(ECO_RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< PICTURE=$(BUILD_DIR)/$(TOP)_eco.png openroad -exit -no_init flow/picture.tcl \
	    > $(ECO_LOGS)/6_picture.log 2>&1 || { tail -20 $(ECO_LOGS)/6_picture.log; exit 1; }

# the ECO after the block's sign-off, with every check of its own
eco-signoff: eco eco-xcheck eco-utilization eco-port-stubs eco-equivalence eco-fill-check
	$(MAKE) --no-print-directory eco-scan-shift
	$(MAKE) --no-print-directory eco-clock-report eco-picture
	$(MAKE) --no-print-directory eco-run
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-check-views eco-compare
	$(MAKE) --no-print-directory eco-timing eco-frozen-bench eco-density eco-fill-timing

# worst setup and hold through the new cells and from cfg_clk to clk at each
# corner, beside release 1.2's, and release 1.2's worst endpoints in both
ECO_TIMING_DIR = $(ECO_DIR)/timing
eco-timing:
	rm -rf $(ECO_TIMING_DIR) && mkdir -p $(ECO_TIMING_DIR)
	set -e; for corner in slow typ fast; do \
	    case $$corner in \
	        slow) full=$(FILL_TIMING_CORNER_slow); libs="$(strip $(CORNERS_LIBERTY_slow))";; \
	        typ) full=$(FILL_TIMING_CORNER_typ); libs="$(strip $(CORNERS_LIBERTY_typ))";; \
	        fast) full=$(FILL_TIMING_CORNER_fast); libs="$(strip $(CORNERS_LIBERTY_fast))";; \
	    esac; \
	    env TOP=$(TOP) CORNER=$$corner DESIGN=release_1_2 LIBERTY_FILES="$$libs" \
	        NETLIST=$(SIGNOFF_OUT)/layout/final.v SPEF=$(SIGNOFF_OUT)/parasitics/$$full.spef \
	        CONSTRAINTS=$(CURDIR)/constraints/func.sdc \
	        $(STA_EXE) -no_init -no_splash -exit -threads $(TOOL_THREADS) eco/timing.tcl \
	        > $(ECO_TIMING_DIR)/frozen_$$corner.log 2>&1 || { tail -5 $(ECO_TIMING_DIR)/frozen_$$corner.log; exit 1; }; \
	    awk '$$5 == "endpoint" { print $$6, $$8 }' $(ECO_TIMING_DIR)/frozen_$$corner.log > $(ECO_TIMING_DIR)/endpoints_$$corner.txt; \
	    env TOP=$(TOP) CORNER=$$corner DESIGN=eco LIBERTY_FILES="$$libs" \
	        NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$$full.spef \
	        CONSTRAINTS=$(CURDIR)/constraints/func.sdc ADDED=$(ECO_REPORTS)/added.txt \
	        ENDPOINTS=$(ECO_TIMING_DIR)/endpoints_$$corner.txt \
	        $(STA_EXE) -no_init -no_splash -exit -threads $(TOOL_THREADS) eco/timing.tcl \
	        > $(ECO_TIMING_DIR)/eco_$$corner.log 2>&1 || { tail -5 $(ECO_TIMING_DIR)/eco_$$corner.log; exit 1; }; \
	done
	set -o pipefail; $(PYTHON_EXE) eco/timing_check.py $(ECO_TIMING_DIR) | tee $(ECO_TIMING_DIR)/report.txt

# LEF and pin order equal release 1.2's byte for byte, since no port changes;
# the timing models are compared line by line, and their differences listed
eco-compare:
	cmp $(VIEWS_DIR)/$(TOP).lef $(ECO_DIR)/views/$(TOP).lef
	cmp $(VIEWS_DIR)/$(TOP)_pins.csv $(ECO_DIR)/views/$(TOP)_pins.csv
	for corner in slow typ fast; do \
	    diff $(VIEWS_DIR)/$(TOP)_$$corner.lib $(ECO_DIR)/views/$(TOP)_$$corner.lib > $(ECO_DIR)/views/liberty_$$corner.diff; \
	    echo "liberty $$corner: $$(grep -c '^<' $(ECO_DIR)/views/liberty_$$corner.diff) lines of release 1.2 changed"; \
	done
	@echo "eco: LEF and pin order equal release 1.2's"

# the picture of the README, from the ECO's final DEF
eco-units-picture: $(ECO_RESULTS)/6_final.def flow/picture_units.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture_units.py -rd def_file=$< -rd picture=$(BUILD_DIR)/$(TOP)_eco_units.png \
	    -rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" \
	    > $(ECO_LOGS)/6_units_picture.log 2>&1 || { tail -20 $(ECO_LOGS)/6_units_picture.log; exit 1; }
