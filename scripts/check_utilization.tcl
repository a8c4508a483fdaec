# Partition utilization on its final database: cells and macros over the core
# Run with CHECK_DB set, and CHECK_LIMIT in percent to override the limit.
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set limit 52.0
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
puts "utilization of [$block getName] in $::env(CHECK_DB)"
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Areas by kind
# Fillers and decap cells are CORE SPACER in the kit's LEF, and both are
# left out together with taps and end caps.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    incr left_out
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $macros == 0} {
  fail "$cells standard cells and $macros macros found, the partition needs both"
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail "the core area is empty"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells:  %d, %.0f um2" $cells $cell_area]
puts [format "macros: %d, %.0f um2" $macros $macro_area]
puts [format "left out: %d fillers, decaps, taps and end caps" $left_out]
puts [format "core:   %.2f x %.2f um, %.0f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
if {$utilization <= $limit} {
  puts [format "PASS: utilization %.1f%%, limit %g%%, %.2f points below" $utilization $limit [expr {$limit - $utilization}]]
} else {
  fail [format "utilization %.1f%%, limit %g%%, %.2f points above" $utilization $limit [expr {$utilization - $limit}]]
}
