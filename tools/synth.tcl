lassign $argv top folder sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set memories $::env(SRAM_DIR)

set_thread_count 8

# slow corner first, the macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $memories/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $memories/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $memories/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $memories/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef

# Scan flops come in only after the floorplan, and delay cells only with hold
# repair. The clock gate stays usable because the RTL instantiates it.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources

# A gate whose enable is constant would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# The metal revision's tie cells, both of each pair, and their nets: the read
# multiplexer keeps a gate input for every bit.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $folder/stages

report_results > $folder/results.txt
report_cell_usage > $folder/cells.txt
report_checks -path_count 20 > $folder/paths.txt
report_estimate > $folder/estimate.txt
write_netlist $folder/$top.v
