# Cell-buffer SRAMs of voltri_group, in two rows of two at the core's corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
    error "floorplan: expected four SRAMs, found [llength $srams]"
}

set master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Flush with the core's corners, the east column on the site grid. The pins
# lie on the SRAM's bottom edge, so the lower row is mirrored (MX) and both
# rows face the band of logic between them.
set site_width 0.48
set east [expr {$core_left + floor(($core_right - $core_left - $width) / $site_width) * $site_width}]
set sites [list \
    [list $core_left $core_bottom MX] \
    [list $east $core_bottom MX] \
    [list $core_left [expr {$core_top - $height}] R0] \
    [list $east [expr {$core_top - $height}] R0]]

foreach name $srams site $sites {
    lassign $site x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
