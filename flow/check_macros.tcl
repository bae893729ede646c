source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}
set report [open $::env(REPORTS_DIR)/2_check_macros.txt w]

proc fault {text} {
    upvar faults faults
    lappend faults $text
}

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
source [file join [file dirname [info script]] macro_rules.tcl]

foreach text $faults {
    puts $report "FAULT: $text"
    puts "FAULT: $text"
}
puts $report "[llength $faults] faults"
close $report
if {[llength $faults]} {
    error "macro check: [llength $faults] faults, see $::env(REPORTS_DIR)/2_check_macros.txt"
}
