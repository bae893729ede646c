source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The constraints of one mode must read without a warning, such as a name
# that matches nothing, and leave no endpoint or port untimed.
set sdc $::env(CHECK_SDC)
with_output_to_variable reading { read_sdc $sdc }
with_output_to_variable setup { check_setup -verbose }
puts $reading
puts $setup
if {[string match *WARNING* $reading] || [string match *Warning* $setup]} {
    error "constraints [file tail $sdc]: warnings on reading or unchecked paths"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts [format "constraints %s: read clean, every endpoint and port timed; setup wns %.3f ns, tns %.3f ns" \
    [file tail $sdc] [worst_slack -max] [total_negative_slack -max]]
