source [file join [file dirname [info script]] free_sites.tcl]
source [file join [file dirname [info script]] revision_pairs.tcl]

free_sites_init
place_revision_pairs

source [file join [file dirname [info script]] spares.tcl]
