export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist

# Work in the real folder behind build, as the equivalence check refuses
# paths through a link.
BUILD_DIR := $(shell mkdir -p $(DESIGN_BUILD) && cd -P $(DESIGN_BUILD) && pwd)
SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_WORK := $(BUILD_DIR)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/base

RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FILES := $(wildcard constraints/*.sdc)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_DESIGN=$(DESIGN) WORK_HOME=$(FLOW_WORK) \
    OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOOL_THREADS)

.PHONY: synth floorplan place cts global-route route finish power-sources signoff-layout check-floorplan check-macros early equivalence \
    picture final-picture units-picture clean-flow signoff-design utilization

# synthesis of the product's top
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	$(call synthesize,$(TOP),$(SYNTH_DIR),constraints/flow.sdc,$(RTL_FILES))

# The flow starts from the netlist of synthesis and a copy of the SDC that
# reads the committed constraints.
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC_FILES)
	mkdir -p $(RESULTS)
	echo "source $(CURDIR)/constraints/flow.sdc" > $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc flow/config.mk
	$(ORFS) do-1_synth

# floorplan: outline and scan flops, macros, rows, power grid
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb flow/pre_floorplan.tcl flow/size_core.tcl flow/scan_cells.tcl \
        flow/post_floorplan.tcl flow/scan_swap.tcl flow/revision_pairs.tcl flow/pins.tcl flow/tracks.tcl \
        flow/routing_layers.tcl
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb flow/rows.tcl
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/check_grid.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# placement: global placement, scan stitching, repair and legal placement
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/port_buffers.tcl flow/pre_detail_place.tcl \
        flow/free_sites.tcl flow/revision_pairs.tcl flow/spares.tcl flow/placed_checks.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(RESULTS)/3_place.odb

# clock tree, then the repair that follows it
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/repair_after_tree.tcl
	$(ORFS) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# global routing with the router's own layer adjustments
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl
	$(ORFS) do-5_1_grt

global-route: $(RESULTS)/5_1_grt.odb

# detailed routing with antenna repair and fill cells, then the repair of
# what is left on the routed layout, which reports what it changed
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/eco_repair.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell
	$(call run_script,eco_repair,5_4_eco_repair)
	cat $(REPORTS)/5_eco_repair.txt
	cp $(RESULTS)/5_4_eco_repair.odb $@
	$(ORFS) do-5_route.sdc

route: $(RESULTS)/5_route.odb

# final database, its DEF and netlist, extraction and the final report
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def &: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

finish: $(RESULTS)/6_final.gds

# The drop is judged with the supply fed only where the chip's TopMetal2
# straps cross the block's TopMetal1 straps: east-west straps every 200 um for
# each net, VDD at 50 um from the south edge and VSS 100 um above it.
CHIP_STRAP_PITCH := 200
CHIP_VDD_OFFSET := 50
CHIP_VSS_OFFSET := 150

signoff/$(TOP).power.toml: $(RESULTS)/6_final.def flow/power_sources.tcl
	tclsh flow/power_sources.tcl $< $@ $(CHIP_STRAP_PITCH) $(CHIP_VDD_OFFSET) $(CHIP_VSS_OFFSET)

power-sources: signoff/$(TOP).power.toml

# the layout files that the sign-off configuration names
signoff-layout: $(RESULTS)/6_final.def $(RESULTS)/6_final_filled.gds signoff/$(TOP).power.toml
	ls -l $^

# a script of our own on the placed layout, with the flow's settings
define run_script
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) > /dev/null \
	    || { tail -30 $(LOGS)/$(2).log; exit 1; }
endef

# the placed layout as DEF and netlist, and a netlist without scan outputs
# for the equivalence check
$(RESULTS)/3_place.def $(RESULTS)/3_place.v $(EQUIV_DIR)/inputs/netlist.v &: $(RESULTS)/3_place.odb flow/export.tcl
	mkdir -p $(EQUIV_DIR)/inputs
	EQUIV_NETLIST=$(EQUIV_DIR)/inputs/netlist.v $(call run_script,export,3_export)

# the macro rules of the floorplan check on the floorplan alone
check-macros: $(RESULTS)/2_floorplan.odb
	$(call run_script,check_macros,2_check_macros)
	cat $(REPORTS)/2_check_macros.txt

check-floorplan: $(RESULTS)/3_place.odb
	$(call run_script,check_floorplan,3_check_floorplan)
	cat $(REPORTS)/3_check_floorplan.txt
	for mode in func shift flow; do \
	    CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc $(call run_script,check_constraints,3_check_$$mode); \
	    grep -h '^constraints' $(LOGS)/3_check_$$mode.log; \
	done

early: $(RESULTS)/3_place.def
	signoff run $(CONFIG) --early $<
	$(if $(BLOCK_CONFIG),signoff run $(BLOCK_CONFIG) --early $<)

equivalence: $(EQUIV_DIR)/inputs/netlist.v $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_DIR)/inputs/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	$(call equivalence_reference,$(EQUIV_DIR)/inputs/reference.v,$(RTL_FILES))
	$(call equivalence_check,$(EQUIV_DIR))

picture: $(BUILD_DIR)/$(TOP)_placed.png

final-picture: $(BUILD_DIR)/$(TOP)_final.png

$(BUILD_DIR)/$(TOP)_final.png: $(RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< PICTURE=$@ openroad -exit -no_init flow/picture.tcl > $(LOGS)/6_picture.log 2>&1 \
	    || { tail -20 $(LOGS)/6_picture.log; exit 1; }

units-picture: $(BUILD_DIR)/$(TOP)_units.png

# The script needs the KLayout program rather than its Python module, because
# the text is drawn with Qt fonts.
$(BUILD_DIR)/$(TOP)_units.png: $(RESULTS)/6_final.def flow/picture_units.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture_units.py -rd def_file=$< -rd picture=$@ \
	    -rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" \
	    > $(LOGS)/6_units_picture.log 2>&1 || { tail -20 $(LOGS)/6_units_picture.log; exit 1; }

$(BUILD_DIR)/$(TOP)_placed.png: $(RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< PICTURE=$@ openroad -exit -no_init flow/picture.tcl > $(LOGS)/3_picture.log 2>&1 \
	    || { tail -20 $(LOGS)/3_picture.log; exit 1; }

clean-flow:
	rm -rf $(FLOW_WORK) $(EQUIV_DIR)

# largest gap between the mean register arrivals of clk and cfg_clk, at the
# slow and the fast corner, as the specification derives it
CLOCK_GAP_LIMIT ?= 0.100

# Every stage to GDS, the whole sign-off and the project's own checks. The
# sign-off run needs about 31 GB at the two-lane block's size, so it takes
# four cores, and a lock lets one run at a time when both products are built
# together.
SIGNOFF_JOBS ?= 4
SIGNOFF_LOCK = $(BUILD)/signoff.lock
SIGNOFF_RUN = mkdir -p $(BUILD) && flock $(SIGNOFF_LOCK) signoff run

# SIGNOFF_FLAGS=--record renews the figures of runs/signoff.csv after a
# change that moves them.
SIGNOFF_FLAGS ?=

PYTHON_EXE ?= python3

# Static IR drop of the routed layout in the layout tool, from the final
# report's own estimate to sign-off's inputs, one change at a time. The
# workload's power of each instance is read from sign-off's power table, so
# a sign-off run must have made it first.
IR_DIR = $(BUILD_DIR)/ir
IR_POWER_TABLE ?= $(BUILD_DIR)/signoff/$(GRADE)/power/instances.tsv
IR_POWER_SOURCES ?= $(CURDIR)/signoff/$(TOP).power.toml
IR_LIBERTY_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
IR_LIBERTY_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

.PHONY: ir-compare
ir-compare:
	test -f $(RESULTS)/6_final.odb || { echo "ir compare: no database $(RESULTS)/6_final.odb"; exit 1; }
	test -f $(IR_POWER_TABLE) || { echo "ir compare: no power table $(IR_POWER_TABLE)"; exit 1; }
	mkdir -p $(IR_DIR)
	rm -f $(IR_DIR)/ir_compare.txt
	env LIBERTY_CORNERS="slow {$(strip $(IR_LIBERTY_slow))} fast {$(strip $(IR_LIBERTY_fast))}" \
	    DATABASE=$(RESULTS)/6_final.odb CONSTRAINTS=$(RESULTS)/6_final.sdc SPEF=$(RESULTS)/6_final.spef \
	    TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SUPPLY_VOLTAGE=1.2 \
	    POWER_SOURCES=$(IR_POWER_SOURCES) POWER_TABLE=$(IR_POWER_TABLE) IR_DIR=$(IR_DIR) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(TOOL_THREADS) flow/ir_compare.tcl > $(IR_DIR)/ir_compare.log 2>&1 \
	    || { tail -20 $(IR_DIR)/ir_compare.log; exit 1; }
	test -s $(IR_DIR)/ir_compare.txt || { tail -20 $(IR_DIR)/ir_compare.log; exit 1; }
	cat $(IR_DIR)/ir_compare.txt

# every port's own net a short stub to one cell beside its pin
.PHONY: port-stubs
port-stubs: $(RESULTS)/6_final.odb flow/port_stubs.tcl
	$(call run_script,port_stubs,6_port_stubs)
	grep '^port stubs' $(LOGS)/6_port_stubs.log

# utilization and cell density of the final layout
utilization: $(RESULTS)/6_final.odb flow/utilization.tcl
	$(call run_script,utilization,6_utilization)
	cat $(REPORTS)/6_utilization.txt

# Both products add the four-state check of their top and hand off their
# views with their checks. The two-lane block adds the proof of its RTL
# against release 2.2's, with the idle flush's clear of CUR_VALID taken out,
# and the one-lane product its latency against the bound of 14.
DESIGN_CHECKS := xcheck
DESIGN_VIEWS := 1
ifeq ($(DESIGN),hussar_feq)
DESIGN_CHECKS += rtl-equivalence
else
DESIGN_CHECKS += latency-bound
endif

signoff-design: signoff-layout $(DESIGN_CHECKS) check-floorplan utilization port-stubs
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(RESULTS)/6_final.v
	$(MAKE) --no-print-directory clock-report final-picture units-picture
	$(SIGNOFF_RUN) $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(DESIGN_BUILD)/signoff/$(GRADE)
	$(if $(BLOCK_CONFIG),$(SIGNOFF_RUN) $(BLOCK_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(DESIGN_BUILD)/signoff/$(TOP))
	$(if $(DESIGN_VIEWS),$(MAKE) --no-print-directory views)
	$(if $(DESIGN_VIEWS),$(MAKE) --no-print-directory -k check-views)
	$(MAKE) --no-print-directory density fill-timing

# The kit's density deck on the filled GDS, in a configuration of its own:
# the block's sign-off leaves the density rules out, and this run reads the
# 800 um windows, which the block must meet inside its outline, and the
# global minimums, which are the chip's (their rows in signoff/pending).
.PHONY: density
density: $(RESULTS)/6_final_filled.gds
	$(SIGNOFF_RUN) signoff/$(TOP)_density.toml -j $(SIGNOFF_JOBS) --only drc --out $(DESIGN_BUILD)/signoff/density
