# Global placement is done: the SRAM capture flops may move again
source [file join [file dirname [info script]] .. common capture.tcl]
puts "global_place: released [release_capture_flops] capture flops"
