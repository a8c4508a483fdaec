# SRAM capture flip-flops at the SRAMs' output pins

# The SRAM's read data arrives 7 ns after the clock at the slow corner,
# which leaves room for no wire. Each SRAM's capture flip-flops are fixed in
# the first row outside the halo, under their pins, until global placement
# is done. Fences for them made the global placer diverge (GPL-0307), and
# they must wait until the macro placer has run, which refuses fixed cells.
source [file join [file dirname [info script]] .. common capture.tcl]
set block [ord::get_db_block]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        set count [place_capture_flops $inst $halo_y [expr {[$inst getOrient] eq "MX"}]]
        puts "capture: $count flops placed at the pins of [$inst getName]"
    }
}
