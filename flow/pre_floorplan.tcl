source [file join [file dirname [info script]] size_core.tcl]
source [file join [file dirname [info script]] revision_pairs.tcl]
record_revision_loads
