read_db $::env(RESULTS_DIR)/6_final.odb

# The reference for the equivalence check has no scan outputs.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(EQUIV_NETLIST)
