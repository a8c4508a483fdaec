# Hold-buffer area against the standard-cell area of one level's database
# Run with CHECK_DB set, and CHECK_LIMIT in percent to override the limit.
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set limit 10.0
if {[info exists ::env(CHECK_LIMIT)]} {
  set limit $::env(CHECK_LIMIT)
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "limit $limit is not a positive number"
}

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  fail "no database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB unset)}}]"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CHECK_DB) holds no block"
}
puts "hold buffers of [$block getName] in $::env(CHECK_DB)"
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Hold buffers are the instances that repair_timing -hold made: it names
# them hold1, hold2 and so on. A plain hold* pattern would also catch
# registers such as u_queues.holding[0].
set hold_pattern {^(.*/)?hold[0-9]+$}

# Areas
# Macros, hardened partitions, fillers, decaps, taps and end caps are not
# standard-cell area.
set cell_area 0.0
set hold_area 0.0
set cells 0
set holds 0
set hold_masters {}
set not_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {$inputs != 1 || $outputs != 1} {
    lappend not_buffers "[$inst getName] ([$master getName])"
  }
  set hold_area [expr {$hold_area + $area}]
  incr holds
  dict incr hold_masters [$master getName]
}
if {$cells == 0} {
  fail "no standard cells"
}
if {[llength $not_buffers]} {
  fail "[llength $not_buffers] instances named like hold buffers are not buffers: [lrange $not_buffers 0 4]"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "cells: %d, %.0f um2 (macros, fillers, decaps and taps left out)" $cells $cell_area]
puts [format "hold buffers: %d, %.0f um2, matched by %s" $holds $hold_area $hold_pattern]
dict for {name count} $hold_masters {
  puts "  $name: $count"
}
if {$share < $limit} {
  puts [format "PASS: hold buffers %.2f%% of the cell area, limit %g%%" $share $limit]
} else {
  fail [format "hold buffers %.2f%% of the cell area, limit %g%%" $share $limit]
}
