source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] revision_pairs.tcl]
create_revision_pairs
