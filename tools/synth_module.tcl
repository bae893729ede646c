lassign $argv top folder sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)

set_thread_count 8

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# the block's own choice of cells
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc $sdc

# the selection sits on a path that it must keep short
synthesize -effort high -goal speed

report_results > $folder/results.txt
report_cell_usage > $folder/cells.txt
report_checks -path_count 5 > $folder/paths.txt
write_netlist $folder/$top.v
