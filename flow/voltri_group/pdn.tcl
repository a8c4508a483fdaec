# Supply grid of voltri_group: Metal1 rails, Metal5 and TopMetal1 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal1 straps are the partition's supply pins. The top reaches them
# from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu}]
set row_height 3.78

# Metal5 straps run across the whole partition, over the SRAMs too, where
# they meet the SRAMs' upright Metal4 supply pins. Each strap lies in the
# middle of a row, because pdngen drops the via stack of a Metal1 rail that
# runs under or next to a Metal5 strap. VDD and VSS alternate every 7 rows,
# and the middle of the east edge, where the clock pin is, falls halfway
# between two of them.
set middle_row [expr {int(floor(($die_middle - $core_bottom) / $row_height))}]
set first_row [expr {(($middle_row - 4) % 7 + 7) % 7}]
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch [expr {14 * $row_height}] \
    -offset [expr {($first_row + 0.5) * $row_height}] -spacing [expr {7 * $row_height - 2.0}]

# TopMetal1 straps in VDD and VSS pairs. One pair sits in the middle of the
# core, where the channel between the SRAMs has rows of its own.
set pair_width [expr {2 * 2.2 + 2.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 \
    -offset [expr {fmod($core_middle - $core_left - $pair_width / 2 + 2.2 / 2, 75.6)}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: only vias from their Metal4 pins up to the Metal5 straps
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
    -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
