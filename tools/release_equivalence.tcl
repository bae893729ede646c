lassign $argv folder
set sources [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)
set memories $::env(SRAM_DIR)

set_thread_count $::env(THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $memories/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $memories/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# registers as written, so that both references pair with the netlist
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top hussar_feq {*}$sources
remove_ports scan_out
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# No constraints are read, so the netlist is built for area. It serves only
# as the candidate of the proofs.
synthesize -effort low -stages $folder/stages

report_cell_usage > $folder/cells.txt
write_netlist $folder/netlist.v
