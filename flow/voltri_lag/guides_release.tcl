# Placement guides released after global placement
# The legalizer keeps every cell that belongs to no guide out of the guides'
# regions. The port buffers that the resizer adds next were pushed out of
# the south end of the arm, beside it into the channel or, with the corner
# blockages, nowhere within reach (DPL-0036 on 190 port buffers). The
# guides have done their work, so they go now. The corner blockages stay
# until the clock tree.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "guides: regions removed ahead of the resizer"

# The table's capture flops may move again
source [file join [file dirname [info script]] .. common capture.tcl]
puts "guides: released [release_capture_flops] capture flops"
