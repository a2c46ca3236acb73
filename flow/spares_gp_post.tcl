# Scan tree, synchronizer pairs and spare cells, release 1.3

source [file join [file dirname [info script]] grade_gp_post.tcl]
source [file join [file dirname [info script]] spares.tcl]
