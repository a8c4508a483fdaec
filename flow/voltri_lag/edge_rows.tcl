# Rows of the outer channels up to the partitions
# Each access group's port stage (44 flip-flops, their hold delays and the
# receive ports' wires) stands in the 30 um channel between the die edge and
# its partition's receive pins. With the halo on that side too, the cells of
# one group filled 20 um wide rows over 340 um for pins that span 80 um,
# and the detailed router left shorts against the partitions there. Rows
# on the die side of a partition therefore run up to 2 um from its edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(2.0 * $dbu)}]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

set extended 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "voltri_group"} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMax] < $middle}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} {
      continue
    }
    if {$west ? [$row_box xMax] > [$box xMin] : [$row_box xMin] < [$box xMax]} {
      continue
    }
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    set width [$site getWidth]
    if {$west} {
      set first $row_x
      set last [expr {[$box xMin] - $gap}]
    } else {
      set first [expr {$row_x - (($row_x - [$box xMax] - $gap) / $width) * $width}]
      set last [$row_box xMax]
    }
    set sites [expr {($last - $first) / $width}]
    if {$sites <= [$row getSiteCount]} {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $first $row_y $orient HORIZONTAL $sites $width
    incr extended
  }
}
if {$extended == 0} {
  error "edge_rows: no row on the die side of a partition"
}
puts "edge_rows: $extended rows run up to the partitions' outer edges"
