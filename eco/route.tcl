source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_global_route.odb 6_final.sdc
set_propagated_clock [all_clocks]
set results $::env(RESULTS_DIR)
set reports $::env(ECO_DIR)
set began [clock milliseconds]

# The router keeps every sound wire and routes the nets that the ECO opened,
# then cures antennas on them. Each cure reroutes, up to three times.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $reports/antennas.txt
if {![design_is_routed]} { error "eco: nets are left unrouted" }
write_db $results/eco_5_route.odb
puts [format "eco: step 5_route took %.1f s" [expr {([clock milliseconds] - $began) / 1000.0}]]

# the flow's last stages take the routed database as their own
write_db $results/6_1_fill.odb
