# Floorplan, pin, layer and scan targets of the placed voltri_lag top.
# Run through ORFS ('make run') with CHECK_STAGE (such as 3_place), or with
# CHECK_DB and CHECK_CHAINS naming another database and its chain record.
foreach name {RESULTS_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {![info exists ::env(CHECK_DB)]} {
  set ::env(CHECK_DB) $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
}
if {![info exists ::env(CHECK_CHAINS)]} {
  set ::env(CHECK_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt
}
source [file join [file dirname [info script]] .. flow common scan.tcl]

set failures 0
# The condition is evaluated in the caller's scope.
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
puts [format "die: %.2f x %.2f um" $die_width $die_height]

proc box_um {box} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# Partitions
# Group g stands where its access group enters: 0 and 1 on the west, 2 and
# 3 on the east, with receive pins to the die edge.
set expected {
  0 {west north R0}
  1 {west south MX}
  2 {east north MY}
  3 {east south R180}
}
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "voltri_group" && [regexp {(\d+)} [$inst getName] -> group]} {
    dict set groups $group $inst
  }
}
check {[lsort [dict keys $groups]] eq {0 1 2 3}} "four partitions, groups [lsort [dict keys $groups]]"
if {[lsort [dict keys $groups]] ne {0 1 2 3}} {
  puts "checks failed: $failures"
  exit 1
}
foreach group {0 1 2 3} {
  set inst [dict get $groups $group]
  lassign [dict get $expected $group] column row orient
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set actual_column [expr {($x0 + $x1) / 2 < $die_width / 2 ? "west" : "east"}]
  set actual_row [expr {($y0 + $y1) / 2 > $die_height / 2 ? "north" : "south"}]
  check {$actual_column eq $column && $actual_row eq $row} "partition $group stands $actual_row$actual_column"
  check {[$inst getOrient] eq $orient} "partition $group is [$inst getOrient], expected $orient"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "partition $group is fixed ([$inst getPlacementStatus])"
}

# Channels
# Every channel but the vertical arm of the spine is a plain channel of at
# most 40 um.
set limit 40.0
lassign [box_um [[dict get $groups 0] getBBox]] nw_x0 nw_y0 nw_x1 nw_y1
lassign [box_um [[dict get $groups 1] getBBox]] sw_x0 sw_y0 sw_x1 sw_y1
lassign [box_um [[dict get $groups 2] getBBox]] ne_x0 ne_y0 ne_x1 ne_y1
lassign [box_um [[dict get $groups 3] getBBox]] se_x0 se_y0 se_x1 se_y1
set channels [list \
  "west outer" [expr {min($nw_x0, $sw_x0)}] \
  "east outer" [expr {$die_width - max($ne_x1, $se_x1)}] \
  "south outer" [expr {min($sw_y0, $se_y0)}] \
  "north outer" [expr {$die_height - max($nw_y1, $ne_y1)}] \
  "middle, west column" [expr {$nw_y0 - $sw_y1}] \
  "middle, east column" [expr {$ne_y0 - $se_y1}]]
foreach {name width} $channels {
  check {$width > 0 && $width <= $limit} [format "%s channel is %.2f um" $name $width]
}
set arm_west [expr {max($nw_x1, $sw_x1)}]
set arm_east [expr {min($ne_x0, $se_x0)}]
puts [format "vertical arm: %.2f to %.2f um, %.2f um wide" $arm_west $arm_east [expr {$arm_east - $arm_west}]]

# Member table
set tables {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_256x16* [[$inst getMaster] getName]]} {
    lappend tables $inst
  }
}
check {[llength $tables] == 1} "one member-table SRAM"
foreach inst $tables {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  check {[$inst getOrient] eq "R90"} "member table is [$inst getOrient], expected R90 with its pins to the east"
  check {$x0 >= $arm_west && $x1 <= $arm_east} [format "member table lies in the arm (x %.2f to %.2f)" $x0 $x1]
  set middle [expr {$die_height / 2}]
  check {$y0 < $middle && $y1 > $middle} [format "member table spans the middle of the die (y %.2f to %.2f)" $y0 $y1]
}

# Macro legality
# Every block is fixed inside the die, on the manufacturing grid, in an
# orientation that its LEF allows, clear of the other blocks and of the rows.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name leaves the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  set mirror [expr {[$master getSymmetryX] && [$master getSymmetryY]}]
  set rotate [$master getSymmetryR90]
  if {!($orient eq "R0" || ($mirror && $orient in {MX MY R180}) ||
        ($rotate && $orient in {R90 R270 MXR90 MYR90}))} {
    lappend illegal "$name is $orient, which [$master getName] does not allow"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      lappend illegal "$name lies on row [$row getName]"
      break
    }
  }
}
check {[llength $macros] == 5 && [llength $illegal] == 0} \
  "[llength $macros] blocks placed legally [lrange $illegal 0 4]"

# Supply of the blocks
# Each supply pin of a partition or of the table must meet a via of its net:
# TopMetal2 to the partitions' TopMetal1 straps, TopMetal1 down to the
# table's Metal4 pins.
set vias {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        dict lappend vias $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set unfed {}
set fed 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL" || ![dict exists $vias [$net getName]]} {
      lappend unfed "$pin has no supply net with vias"
      continue
    }
    set reached 0
    foreach geometry [$iterm getGeometries] {
      set shape [lindex $geometry 1]
      foreach via [dict get $vias [$net getName]] {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$shape xMax] && $x1 > [$shape xMin] && $y0 < [$shape yMax] && $y1 > [$shape yMin]} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {$reached} {
      incr fed
    } else {
      lappend unfed "$pin meets no via"
    }
  }
}
check {$fed > 0 && [llength $unfed] == 0} "$fed block supply pins reached by vias [lrange $unfed 0 4]"

# Port sides
proc port_edge {bterm} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set sides {
  ag0_rx_* west ag1_rx_* west ag2_rx_* east ag3_rx_* east
  up?_tx_* north up_link_up* north cr_* north
  axil_* south aclk_phase south scan_* south test_mode south
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge [port_edge $bterm]
  if {$name in {clk rst_n rst_axil_n}} {
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    if {!($edge in {south west} && $x0 < 60 && $y0 < 60)} {
      lappend misplaced "$name not at the southwest corner"
    }
    incr checked
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend misplaced "$name has no side"
  } elseif {$edge ne $wanted} {
    lappend misplaced "$name on $edge, expected $wanted"
  }
  incr checked
}
check {[llength $misplaced] == 0} "$checked ports on their sides [lrange $misplaced 0 4]"

# Each receive port stands level with the partition pin that its port stage
# feeds.
set off_level {}
foreach bterm [$block getBTerms] {
  if {![regexp {^ag(\d)_(rx_.*)$} [$bterm getName] -> group pin]} {
    continue
  }
  set iterm [[dict get $groups $group] findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend off_level "[$bterm getName] has no partition pin"
    continue
  }
  set port_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0 / $dbu}]
  set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu}]
  if {abs($port_y - $pin_y) > 1.0} {
    lappend off_level [format "%s at y %.2f, partition pin at %.2f" [$bterm getName] $port_y $pin_y]
  }
}
check {[llength $off_level] == 0} "receive ports level with their partition pins [lrange $off_level 0 2]"

# Layers
# Top signals route on Metal2 to TopMetal1, and TopMetal2 carries only the
# supply.
foreach {name wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER TopMetal1} {
  check {$::env($name) eq $wanted} "$name is $::env($name), expected $wanted"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check {[llength $high_pins] == 0} "no signal port on TopMetal2 [lrange $high_pins 0 4]"
set supply_layers {}
foreach net {VDD VSS} {
  set layers {}
  set supply [$block findNet $net]
  if {$supply ne "NULL"} {
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  check {[dict exists $layers TopMetal2]} "$net has TopMetal2 straps ([lsort [dict keys $layers]])"
}

# Scan chains
# Four top chains run from scan_in[16..19] to scan_out[16..19], cover every
# scan flop of the top once, and none ends on a synchronizer's first stage
# or on a flop whose Q reaches another output port.
set covered {}
set chain_count 0
for {set port 16} {$port < 20} {incr port} {
  if {[catch {trace_scan_chain "scan_in\[$port\]"} result]} {
    check 0 "chain $port: $result"
    continue
  }
  lassign $result order ends
  check {[llength $order] > 0 && $ends eq [list "scan_out\[$port\]"]} \
    "chain $port has [llength $order] flops and ends at [join $ends]"
  if {[llength $order]} {
    set last [lindex $order end]
    check {![string match {*/stage1*} $last]} "chain $port ends on $last, no synchronizer's first stage"
    set reached [lindex [scan_successor [[[$block findInst $last] findITerm Q] getNet]] 1]
    set others [lsearch -all -inline -not -exact $reached "scan_out\[$port\]"]
    check {[llength $others] == 0} "last flop of chain $port reaches no port but scan_out\[$port\] [lrange $others 0 2]"
    incr chain_count
  }
  foreach name $order {
    dict incr covered $name
  }
}
check {$chain_count == 4} "$chain_count top scan chains"
set flops [llength [scan_flops]]
set twice [llength [dict keys [dict filter $covered script {name count} {expr {$count > 1}}]]]
check {[dict size $covered] == $flops && $twice == 0} "chains cover [dict size $covered] of $flops scan flops"
set plain {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
check {[llength $plain] == 0} "no flip-flop without scan [lrange $plain 0 2]"
check {[file exists $::env(CHECK_CHAINS)]} "chain record $::env(CHECK_CHAINS)"
if {[file exists $::env(CHECK_CHAINS)]} {
  set recorded {}
  foreach line [split [string trim [read [open $::env(CHECK_CHAINS)]]] "\n"] {
    dict set recorded [lindex [split $line "\t"] 0] 1
  }
  check {[lsort -integer [dict keys $recorded]] eq {16 17 18 19}} "record lists chains [lsort -integer [dict keys $recorded]]"
}

if {$failures} {
  puts "checks failed: $failures"
  exit 1
}
puts "all checks passed"
