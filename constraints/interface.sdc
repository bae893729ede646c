# board side of every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the clock source before.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# fft bins
set bins [get_ports {bin_valid bin_i bin_q bin_index bin_sym_start bin_pilot bin_header}]
set_input_delay {*}$core -max 4.0 $bins
set_input_delay {*}$core -min 0.0 $bins
set_output_delay {*}$core -max 4.5 [get_ports bin_ready]
set_output_delay {*}$core -min 0.0 [get_ports bin_ready]

# llr words
set words [get_ports {llr_valid llr_data llr_last}]
set_output_delay {*}$core -max 4.5 $words
set_output_delay {*}$core -min 0.0 $words
set_input_delay {*}$core -max 4.5 [get_ports llr_ready]
set_input_delay {*}$core -min 0.0 [get_ports llr_ready]

# header select
set select [get_ports {hdr_valid hdr_table hdr_symbols}]
set_input_delay {*}$core -max 5.5 $select
set_input_delay {*}$core -min 0.0 $select

# axi4-lite slave
set requests [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb
                         s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set responses [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp
                          s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp}]
set_input_delay {*}$config -max 9.0 $requests
set_input_delay {*}$config -min 0.0 $requests
set_output_delay {*}$config -max 9.0 $responses
set_output_delay {*}$config -min 0.0 $responses

# The raw resets get input delays on their own clocks, as the interface
# document budgets them, rather than a maximum delay. The first synchronizer
# stage then keeps its setup and hold checks, and shift mode times the bypass
# to every reset pin of the domain.
set_input_delay {*}$core -max 4.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$config -max 9.0 [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0.0 [get_ports cfg_rst_n]

# test controls: test_mode is static, and its delay only keeps every input timed
set controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 4.0 $controls
set_input_delay {*}$core -min 0.0 $controls

# scan chains, the last one on cfg_clk (chain 7 of the two-lane block,
# chain 4 of the one-lane product)
set config_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6} {
    if {$chain < $config_chain} {
        lappend core_scan_inputs "scan_in\[$chain\]"
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core -max 4.0 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 4.5 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$config -max 4.0 [get_ports "scan_in\[$config_chain\]"]
set_input_delay {*}$config -min 0.0 [get_ports "scan_in\[$config_chain\]"]
set_output_delay {*}$config -max 4.5 [get_ports "scan_out\[$config_chain\]"]
set_output_delay {*}$config -min 0.0 [get_ports "scan_out\[$config_chain\]"]
