# Full scan: every flip-flop becomes its scan twin before the power grid
source [file join [file dirname [info script]] .. common scan.tcl]
scan_replace_flops
