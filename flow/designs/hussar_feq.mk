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

# Placement estimates read the clk tree about 0.15 ns longer than extraction
# does after routing, so the stage count is set from the routed clock report,
# which extracts as sign-off does. On the layout with the port buffers at
# their pins, eleven stages left cfg_clk 0.087 ns (slow), 0.027 ns (typical)
# and 0.012 ns (fast) after clk, and ten left it 0.035, 0.047 and 0.037 ns
# before; ten keep the larger gap smaller.
export CFG_CLK_DELAY_STAGES = 10
