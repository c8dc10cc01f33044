# The top takes the partition's skew bound for the tree builder
source [file join [file dirname [info script]] .. clock_tree_options.tcl]
