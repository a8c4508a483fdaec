# Four scan chains stitched by location, on the partition's scan ports
source [file join [file dirname [info script]] .. common scan.tcl]

# Pins are placed in the floorplan, so ORFS skips this placement. The
# stitching needs the flops' locations.
if {[llength [lmap flop [scan_flops] {expr {[$flop isPlaced] ? [continue] : $flop}}]]} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# A synchronizer's first stage must feed only its second stage, so no chain
# ends on one.
stitch_scan_chains 4 scan_in scan_out scan_en $::env(RESULTS_DIR)/scan_chains.txt {*.stage1*}
