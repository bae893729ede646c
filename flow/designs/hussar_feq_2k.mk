export DESIGN_NAME = hussar_feq_2k

# The outline was frozen at RTL freeze, as sized from 360,154.8 um2 of cells
# (every flop at its scan twin's area), grown by 20% and placed with the
# macros at 45%.
export DIE_AREA = 0 0 1998.240 1262.520
export CORE_AREA = 10.080 11.340 1988.160 1251.180

# banks 0 and 1 in the north row, the table SRAM below at the west end
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_2k.tcl
export LANE_CHANNEL_HEIGHT = 200
export CHANNEL_MOUTH_DEPTH = 40
export FLOORPLAN_MACROS = \
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_bank0 R0 north \
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_bank1 R0 north \
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_table0 MX second

# four chains on clk and one on cfg_clk
export SCAN_CHAINS_CORE = 4

# With the clk port buffer, ten stages read cfg_clk -0.043 / -0.016 / +0.023 ns
# against clk (slow / typ / fast) in the routed clock report, and eleven read
# +0.098 / +0.074 / +0.084 ns (run 33).
export CFG_CLK_DELAY_STAGES = 10
