# Supply grid of voltri_lag: Metal1 rails, Metal5 and TopMetal1 straps in
# the spine and channels, TopMetal2 straps across the die

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set outer $::env(TOP_OUTER_CHANNEL)

# Core grid
# The partitions' abstracts block Metal1 to TopMetal1, so the rails and the
# lower straps stay in the spine and channels.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Each Metal5 strap lies halfway between two rails. Over a rail it would
# block every via from that rail up to TopMetal1. The straps come every
# seven rows, three rows above the die's middle row and four below it,
# because the H-tree's center buffers stand on that row and their via
# stacks reach only 3 um either side of their pins.
set row_height 3.78
set middle_row [expr {int($die_height / 2.0 / $row_height)}]
set strap_row [expr {($middle_row + 3) % 7}]
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch [expr {14 * $row_height}] \
  -offset [expr {($strap_row + 0.5) * $row_height}] -spacing [expr {7 * $row_height - 2.0}]

# TopMetal1 straps come in VDD and VSS pairs 7 um apart, TopMetal2 ones
# 10 um apart. The pitch is set so that a
# pair stands in the middle of each outer channel and on the middle of the
# die, in both directions: the west and east channels then get TopMetal1,
# and the south, middle and north channels TopMetal2.
proc pair_pitch {span} {
  expr {round(100 * $span / round($span / 75.0)) / 100.0}
}
set pair 7.0
set tm1_width 2.2
set tm1_pitch [pair_pitch [expr {$die_width / 2 - $outer / 2.0}]]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset [expr {($outer - $pair) / 2}] -spacing [expr {$pair - $tm1_width}]

# The TopMetal2 straps run from the west die edge to the east one, where
# each is fed at both ends.
set tm2_width 6.0
set tm2_pair 10.0
set tm2_pitch [pair_pitch [expr {$die_height / 2 - $outer / 2.0}]]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -offset [expr {($outer - $tm2_pair) / 2}] -spacing [expr {$tm2_pair - $tm2_width}] \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps. Only vias join them to the
# TopMetal2 straps that cross them.
define_pdn_grid -name partition -macro -cells voltri_group -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Member table
# At R90 the SRAM's Metal4 supply pins run east-west, parallel to the Metal5
# straps, so its own TopMetal1 straps cross them and drop vias to them.
define_pdn_grid -name table -macro -cells RM_IHPSG13_2P_256x16_c2_bm_bist -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -halo {4 4 4 4}
add_pdn_stripe -grid table -layer TopMetal1 -width $tm1_width -pitch 20.0 -offset 5.0
add_pdn_connect -grid table -layers {Metal4 TopMetal1}
add_pdn_connect -grid table -layers {TopMetal1 TopMetal2}
