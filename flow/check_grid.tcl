# every supply net reaches all its cells and macros
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt
}
