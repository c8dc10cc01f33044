# The top takes the partition's report of the registers near failing
source [file join [file dirname [info script]] .. detail_place.tcl]
