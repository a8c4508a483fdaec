# Fixed wires of the H-tree: Metal5 across, TopMetal1 up, and via stacks
# down to the tree buffers, the partition taps and the clk port only

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Shape index
# Shapes are kept in 20 um bins, one array entry for each layer and bin,
# each with its owner: a supply net, a macro, a port's net or an H-tree
# net. Two shapes of different owners keep the spacing that the layer's
# table gives the wider of them beside a long run.
set ::htree_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set ::htree_bin 20000
array unset ::htree_shapes
array unset ::htree_space_of

proc htree_spacing {name width} {
  if {![info exists ::htree_space_of($name,$width)]} {
    set layer [[ord::get_db_tech] findLayer $name]
    set ::htree_space_of($name,$width) [$layer getSpacing]
    if {[$layer hasV55SpacingRules]} {
      set ::htree_space_of($name,$width) [$layer findV55Spacing $width [expr {1000 * [$layer getWidth]}]]
    }
  }
  return $::htree_space_of($name,$width)
}

proc htree_store {layer x0 y0 x1 y1 owner} {
  set bin $::htree_bin
  for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
    for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
      lappend ::htree_shapes($layer,$column,$row) [list $x0 $y0 $x1 $y1 $owner]
    }
  }
}

# 1 when the rectangle keeps its spacing to the shapes of other owners
proc htree_clear {layer x0 y0 x1 y1 owners} {
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set most [htree_spacing $layer 100000]
  set bin $::htree_bin
  for {set column [expr {($x0 - $most) / $bin}]} {$column <= ($x1 + $most) / $bin} {incr column} {
    for {set row [expr {($y0 - $most) / $bin}]} {$row <= ($y1 + $most) / $bin} {incr row} {
      if {![info exists ::htree_shapes($layer,$column,$row)]} {
        continue
      }
      foreach shape $::htree_shapes($layer,$column,$row) {
        lassign $shape shape_x0 shape_y0 shape_x1 shape_y1 owner
        if {$owner in $owners} {
          continue
        }
        set space [htree_spacing $layer [expr {max($width, min($shape_x1 - $shape_x0, $shape_y1 - $shape_y0))}]]
        if {$shape_x0 < $x1 + $space && $shape_x1 > $x0 - $space && $shape_y0 < $y1 + $space && $shape_y1 > $y0 - $space} {
          return 0
        }
      }
    }
  }
  return 1
}

# Special wires (the supply grid) and every layer of their via stacks
set via_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        if {$name in $::htree_layers} {
          htree_store $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set key [$via getName]
      if {![dict exists $via_shapes $key]} {
        set shapes {}
        foreach via_box [$via getBoxes] {
          set name [[$via_box getTechLayer] getName]
          if {$name in $::htree_layers} {
            lappend shapes [list $name [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
          }
        }
        dict set via_shapes $key $shapes
      }
      lassign [$box getViaXY] x y
      foreach shape [dict get $via_shapes $key] {
        lassign $shape name x0 y0 x1 y1
        htree_store $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] [$net getName]
      }
    }
  }
}

# Macros block their outline on every layer that their pins or
# obstructions use
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set box [$inst getBBox]
  foreach name [lsort -unique $layers] {
    if {$name in $::htree_layers} {
      htree_store $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$name in $::htree_layers} {
        htree_store $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$bterm getNet] getName]
      }
    }
  }
}

# Rows and tracks
set ::htree_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::htree_rows [list [$box yMin] [$box yMax] [$row getOrient] [$box xMin] [$box xMax] \
    [[$row getSite] getWidth]]
}
set ::htree_cells {}
lassign [[$block findTrackGrid [$tech findLayer Metal2]] getGridPatternX 0] ::htree_x_origin - ::htree_x_pitch
lassign [[$block findTrackGrid [$tech findLayer Metal5]] getGridPatternY 0] ::htree_y_origin - ::htree_y_pitch

# Tree buffers
# A buffer takes the free site nearest (x, y), with its input on the side
# of upstream_x, and is placed FIRM, so that no later placement moves it
# from under its wires. A row away costs four times its distance across,
# so that the buffers of one leg share a row. Rows within 40 um and sites
# within 200 um are searched. Rows under a Metal5 strap are taken last,
# since their pins reach a track only from the next row.
proc htree_place {inst x y upstream_x} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set input_west [expr {[lindex [htree_center [lindex [htree_master_rects [$master findMTerm A]] 0]] 0] < $width / 2}]
  set best {}
  foreach row $::htree_rows {
    lassign $row low high orient row_x0 row_x1 site
    set row_cost [expr {4 * abs(($low + $high) / 2 - $y)}]
    if {$row_cost > 160000 || ([llength $best] && $row_cost >= [lindex $best 0])} {
      continue
    }
    set start [expr {$row_x0 + round(($x - $width / 2.0 - $row_x0) / double($site)) * $site}]
    set middle [expr {($low + $high) / 2}]
    for {set step 0} {$step * $site <= 200000} {incr step} {
      set found {}
      foreach position [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        if {$position < $row_x0 || $position + $width > $row_x1 || [htree_taken $low $position [expr {$position + $width}]]} {
          continue
        }
        set cost [expr {$row_cost + abs($position + $width / 2.0 - $x)}]
        if {![htree_clear Metal5 $position [expr {$middle - 1000}] [expr {$position + $width}] [expr {$middle + 1000}] {}]} {
          set cost [expr {$cost + 20000}]
        }
        if {![llength $found] || $cost < [lindex $found 0]} {
          set found [list $cost $position $low $orient]
        }
      }
      if {[llength $found]} {
        if {![llength $best] || [lindex $found 0] < [lindex $best 0]} {
          set best $found
        }
        break
      }
    }
  }
  if {![llength $best]} {
    error "htree: no free site for [$inst getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  lassign $best cost position low orient
  set flip [expr {($upstream_x < $x) != $input_west}]
  if {$flip} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  $inst setOrient $orient
  $inst setLocation $position $low
  $inst setPlacementStatus FIRM
  lappend ::htree_cells [list $low $position [expr {$position + $width}]]
}

proc htree_taken {low x0 x1} {
  foreach cell $::htree_cells {
    lassign $cell cell_low cell_x0 cell_x1
    if {$cell_low == $low && $cell_x0 < $x1 && $cell_x1 > $x0} {
      return 1
    }
  }
  return 0
}

proc htree_center {rect} {
  lassign $rect x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Metal1 rectangles of a master pin
proc htree_master_rects {mterm} {
  set rects {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

# Metal1 rectangles of a placed cell pin
proc htree_pin_rects {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set rects {}
  foreach rect [htree_master_rects [$iterm getMTerm]] {
    lassign $rect x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend rects [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $rects
}

# Via stacks
# Via1 lands inside one rectangle of the pin, on the Metal2 track grid
# across and the Metal5 track grid up where the pin allows. Each layer
# from Metal2 to Metal4 gets a patch of 0.21 x 0.8 um in its own
# direction, which meets the minimum area of 0.144 um2 that a lone via pad
# (0.29 x 0.21 um) breaks. Metal4 also carries the stack from the pin's
# height to the Metal5 track, which is at most 3 um away.
set ::htree_patch 400
set ::htree_reach 3000
foreach box [[$tech findVia Via1_YY] getBoxes] {
  if {[[$box getTechLayer] getName] eq "Metal1"} {
    set ::htree_via_x [expr {[$box xMax]}]
    set ::htree_via_y [expr {[$box yMax]}]
  }
}

proc htree_pin_points {iterm} {
  set points {}
  set fallback {}
  foreach rect [htree_pin_rects $iterm] {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {$x0 + $::htree_via_x}]
    set x1 [expr {$x1 - $::htree_via_x}]
    set y0 [expr {$y0 + $::htree_via_y}]
    set y1 [expr {$y1 - $::htree_via_y}]
    if {$x0 > $x1 || $y0 > $y1} {
      continue
    }
    set first_x [expr {$::htree_x_origin + int(ceil(($x0 - $::htree_x_origin) / double($::htree_x_pitch))) * $::htree_x_pitch}]
    set first_y [expr {$::htree_y_origin + int(ceil(($y0 - $::htree_y_origin) / double($::htree_y_pitch))) * $::htree_y_pitch}]
    for {set x $first_x} {$x <= $x1} {incr x $::htree_x_pitch} {
      for {set y $first_y} {$y <= $y1} {incr y $::htree_y_pitch} {
        lappend points [list $x $y]
      }
    }
    lappend fallback [list [expr {($x0 + $x1) / 10 * 5}] [expr {($y0 + $y1) / 10 * 5}]]
  }
  if {![llength $points]} {
    set points $fallback
  }
  if {![llength $points]} {
    error "htree: no via fits inside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $points
}

# Shapes of a stack from a cell pin at (x, y) to a Metal5 track
proc htree_stack_shapes {x y track} {
  set patch $::htree_patch
  set low [expr {min($y, $track) - 145}]
  set high [expr {max($y, $track) + 145}]
  if {$high - $low < 2 * $patch} {
    set middle [expr {($low + $high) / 2}]
    set low [expr {$middle - $patch}]
    set high [expr {$middle + $patch}]
  }
  list \
    [list Metal2 [expr {$x - 105}] [expr {$y - $patch}] [expr {$x + 105}] [expr {$y + $patch}]] \
    [list Metal3 [expr {$x - $patch}] [expr {$y - 105}] [expr {$x + $patch}] [expr {$y + 105}]] \
    [list Metal4 [expr {$x - 105}] $low [expr {$x + 105}] $high] \
    [list Metal5 [expr {$x - 145}] [expr {$track - 100}] [expr {$x + 145}] [expr {$track + 100}]]
}

# Wire paths, one list of steps each: {start layer x y}, {point x y},
# {via name} and {patch dx0 dy0 dx1 dy1} around the current point
proc htree_stack_path {x y track} {
  set patch $::htree_patch
  set path [list [list start Metal1 $x $y] {via Via1_YY} [list patch -105 -$patch 105 $patch] \
    {via Via2_YX} [list patch -$patch -105 $patch 105] {via Via3_XY}]
  if {$track != $y} {
    lappend path [list point $x $track]
  }
  lassign [lindex [htree_stack_shapes $x $y $track] 2] - - low - high
  lappend path [list patch -105 [expr {$low - $track}] 105 [expr {$high - $track}]] {via Via4_YX}
  return $path
}

# Pins of a net
# A cell pin lists the points where its stack can stand. A partition's
# clock pin is a Metal5 rectangle that the wire enters, and the clk port a
# Metal2 rectangle on the die edge that a Metal2 stub leaves toward the
# core. Each pin gives the range of Metal5 tracks that it reaches.
proc htree_pins {net} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set track [expr {$::htree_y_origin + round(($y - $::htree_y_origin) / double($::htree_y_pitch)) * $::htree_y_pitch}]
      if {$track - 100 < [$box yMin] || $track + 100 > [$box yMax]} {
        error "htree: no Metal5 track inside [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend pins [dict create kind block object $iterm x [expr {([$box xMin] + [$box xMax]) / 2}] y $track \
        low $track high $track owner [$inst getName]]
    } else {
      set points [htree_pin_points $iterm]
      set ys [lsort -integer [lmap point $points {lindex $point 1}]]
      set xs [lmap point $points {lindex $point 0}]
      lappend pins [dict create kind cell object $iterm points $points \
        x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}] \
        low [expr {[lindex $ys 0] - $::htree_reach}] high [expr {[lindex $ys end] + $::htree_reach}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} {
      set low $y
      set high [expr {$y + 8000}]
    } elseif {[$box yMax] >= [$die yMax]} {
      set low [expr {$y - 8000}]
      set high $y
    } else {
      error "htree: the port [$bterm getName] is not on the north or south edge"
    }
    lappend pins [dict create kind port object $bterm x $x y $y low $low high $high]
  }
  return $pins
}

# Landing of a pin on a track: its shapes, its path and its x on the track
proc htree_landing {pin track toward} {
  set x [dict get $pin x]
  set y [dict get $pin y]
  switch [dict get $pin kind] {
    block {
      return [list {} {} $x]
    }
    port {
      set shapes [lrange [htree_stack_shapes $x $track $track] 1 end]
      lappend shapes [list Metal2 [expr {$x - 100}] [expr {min($y, $track) - 145}] [expr {$x + 100}] [expr {max($y, $track) + 145}]]
      set patch $::htree_patch
      set path [list [list start Metal2 $x $y] [list point $x $track] {via Via2_YX} \
        [list patch -$patch -105 $patch 105] {via Via3_XY} [list patch -105 -$patch 105 $patch] {via Via4_YX}]
      return [list $shapes $path $x]
    }
  }
  set best {}
  foreach point [dict get $pin points] {
    lassign $point point_x point_y
    set cost [expr {4 * abs($point_y - $track) + abs($point_x - $toward)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $point_x $point_y]
    }
  }
  lassign $best - x y
  list [htree_stack_shapes $x $y $track] [htree_stack_path $x $y $track] $x
}

# Track of a group of pins at one height, with the column that joins the
# groups of a net if there is one. The bus runs on the first track that
# all pins reach and that keeps clear of every other owner's shapes.
proc htree_bus {net pins column} {
  set low [tcl::mathfunc::max {*}[lmap pin $pins {dict get $pin low}]]
  set high [tcl::mathfunc::min {*}[lmap pin $pins {dict get $pin high}]]
  # The bus enters a partition's clock pin, inside the partition's outline
  set owners [list [$net getName]]
  foreach pin $pins {
    if {[dict exists $pin owner]} {
      lappend owners [dict get $pin owner]
    }
  }
  set tracks {}
  set first [expr {$::htree_y_origin + int(ceil(($low - $::htree_y_origin) / double($::htree_y_pitch))) * $::htree_y_pitch}]
  for {set track $first} {$track <= $high} {incr track $::htree_y_pitch} {
    # A stack's Metal4 costs twice the port's own Metal2
    set cost 0
    foreach pin $pins {
      set weight [expr {[dict get $pin kind] eq "cell" ? 2 : 1}]
      set cost [expr {$cost + $weight * abs([dict get $pin y] - $track)}]
    }
    lappend tracks [list $cost $track]
  }
  foreach entry [lsort -integer -index 0 $tracks] {
    set track [lindex $entry 1]
    set shapes {}
    set paths {}
    set xs {}
    if {$column ne ""} {
      lappend xs $column
      lappend shapes [list Metal5 [expr {$column - 310}] [expr {$track - 310}] [expr {$column + 310}] [expr {$track + 310}]]
    }
    foreach pin $pins index [lsearch -all $pins *] {
      set others [lreplace [lmap other $pins {dict get $other x}] $index $index]
      if {$column ne ""} {
        lappend others $column
      }
      set toward [dict get $pin x]
      if {[llength $others]} {
        set toward [expr {round([tcl::mathop::+ {*}$others] / double([llength $others]))}]
      }
      lassign [htree_landing $pin $track $toward] pin_shapes pin_path x
      lappend shapes {*}$pin_shapes
      if {[llength $pin_path]} {
        lappend paths $pin_path
      }
      lappend xs $x
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    if {$x1 > $x0} {
      lappend paths [list [list start Metal5 $x0 $track] [list point $x1 $track]]
    }
    lappend shapes [list Metal5 [expr {$x0 - 100}] [expr {$track - 100}] [expr {$x1 + 100}] [expr {$track + 100}]]
    set clear 1
    foreach shape $shapes {
      if {![htree_clear {*}$shape $owners]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $track $shapes $paths]
    }
  }
  return {}
}

# A net, drawn complete
# Pins that reach a common Metal5 track form a group with one bus. A net
# with several groups joins their buses with a TopMetal1 column on the
# free track nearest the mean of its pins, with a TopVia1 on each bus.
proc htree_draw {net} {
  set pins [lsort -command {apply {{a b} {expr {[dict get $a y] - [dict get $b y]}}}} [htree_pins $net]]
  set groups {}
  set group {}
  foreach pin $pins {
    if {[llength $group]} {
      set high [tcl::mathfunc::min {*}[lmap other [concat $group [list $pin]] {dict get $other high}]]
      if {[dict get $pin low] > $high} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $pin
  }
  lappend groups $group
  set name [$net getName]
  set columns {""}
  if {[llength $groups] > 1} {
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $pin x}]] / [llength $pins]}]
    set low [expr {[dict get [lindex $pins 0] y] - $::htree_reach - 1000}]
    set high [expr {[dict get [lindex $pins end] y] + $::htree_reach + 1000}]
    set columns [clear_columns $mean $low $high $name]
  }
  foreach column $columns {
    set plans {}
    foreach group $groups {
      set plan [htree_bus $net $group $column]
      if {![llength $plan]} {
        break
      }
      lappend plans $plan
    }
    if {[llength $plans] == [llength $groups]} {
      break
    }
    set plans {}
  }
  if {![llength $plans]} {
    error "htree: no free Metal5 track or TopMetal1 column for $name"
  }

  set paths {}
  set tracks {}
  foreach plan $plans {
    lassign $plan track shapes bus_paths
    foreach shape $shapes {
      htree_store {*}$shape $name
    }
    lappend paths {*}$bus_paths
    lappend tracks $track
  }
  if {$column ne ""} {
    set tracks [lsort -integer $tracks]
    set low [lindex $tracks 0]
    set high [lindex $tracks end]
    htree_store TopMetal1 [expr {$column - 820}] [expr {$low - 820}] [expr {$column + 820}] [expr {$high + 820}] $name
    lappend paths [list [list start Metal5 $column $low] {via TopVia1EWNS} [list point $column $high] {via TopVia1EWNS}]
    foreach track [lrange $tracks 1 end-1] {
      lappend paths [list [list start Metal5 $column $track] {via TopVia1EWNS}]
    }
  }
  htree_encode $net $paths
  $net setDoNotTouch 1
  return [list [llength $groups] $column $tracks]
}

proc htree_encode {net paths} {
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    foreach step $path {
      switch [lindex $step 0] {
        start {
          $encoder newPath [$tech findLayer [lindex $step 1]] FIXED
          $encoder addPoint [lindex $step 2] [lindex $step 3]
        }
        point {
          $encoder addPoint [lindex $step 1] [lindex $step 2]
        }
        via {
          $encoder addTechVia [$tech findVia [lindex $step 1]]
        }
        patch {
          $encoder addRect {*}[lrange $step 1 end]
        }
      }
    }
  }
  $encoder end
  $encoder -delete
  $net setWireType FIXED
}
