# Scan flip-flops for the top's own registers
source [file join [file dirname [info script]] .. common scan.tcl]

scan_replace_flops
