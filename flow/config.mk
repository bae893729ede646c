FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# outline, macros and scan chains of the product that the flow builds
include $(FLOW_DIR)/designs/$(FLOW_DESIGN).mk

export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# The flow reads a copy of the SDC, which sources the committed file, so
# the hooks that read the constraints again after the tree take this path.
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc

# memories, with a view at each corner
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# setup at the slow corner, hold at the slow and the fast corner
export CORNERS = slow fast

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export CORE_TARGET_UTILIZATION = 45
export CORE_GROWTH_PERCENT = 20
export CORE_WIDTH_PER_HEIGHT = 1.6
export CORE_DIE_SPACE = 10
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
# 14 vertical and 16 horizontal tracks, so every pin sits on a track
export PIN_PITCH = 6.72

# macros
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# spare cells
# The placement stage clears MACRO_PLACE_HALO, so the spare cells keep a copy.
# A point in the middle of a grid square is a pitch from its four clusters,
# and a cluster's cells lie up to about 22 um from its middle, so the pitch
# is at most 225 um for a reach of 250 um.
export SPARE_MACRO_HALO = $(MACRO_PLACE_HALO)
export SPARE_GRID_PITCH = 225
export SPARE_REACH = 250
export SPARE_MIN_FLOPS = 8
export SPARE_MIN_GATES = 24

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed_checks.tcl

# clock tree and repair
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export CFG_CLK_DELAY_CELL = sg13g2_buf_4
export CLK_PORT_BUFFER_CELL = sg13g2_buf_8
export POST_CTS_TCL = $(FLOW_DIR)/repair_after_tree.tcl
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# repair on the routed layout
# The flow's extraction read the worst setup slack of run 20 at +0.328 ns
# and hold at +0.076 ns, where sign-off read +0.333 and +0.063 ns.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03

# finishing
# Plain fill cells only, widest first: the kit's decap cells break rule M1.b,
# and the wide ones keep the count of fill instances down.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export SKIP_REPORT_METRICS = 1
