export DESIGN_NAME = hussar_feq

# The outline was frozen at RTL freeze, as sized from 644,447.7 um2 of cells
# (every flop at its scan twin's area), grown by 20% and placed with the
# macros at 45%. The sizing script still reports the utilization of the netlist.
export DIE_AREA = 0 0 2759.040 1735.020
export CORE_AREA = 10.080 11.340 2748.960 1723.680

# two rows of a bank, a table SRAM and a bank, a lane channel apart
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export LANE_CHANNEL_HEIGHT = 320
export CHANNEL_MOUTH_DEPTH = 40
export FLOORPLAN_MACROS = \
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_bank0 R0 north \
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_table0 R0 north \
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_bank1 R0 north \
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_bank2 MX second \
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_table1 MX second \
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_bank3 MX second

# seven chains on clk and one on cfg_clk
export SCAN_CHAINS_CORE = 7

# The stage count follows the clk tree, and a stage adds about 0.12 / 0.08 /
# 0.05 ns (slow / typ / fast). With the clk port buffer, twelve stages read
# cfg_clk +0.072 / +0.003 / -0.008 ns against clk in the routed clock report
# (run 33).
export CFG_CLK_DELAY_STAGES = 12
