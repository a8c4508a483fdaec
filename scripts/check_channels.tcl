# Plain channel widths of the voltri_lag top: partitions to the die edge, and
# between the two rows of partitions
# Run with CHECK_DB set, and CHECK_LIMIT in um to override the limit.
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set limit 40.0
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
puts "channels of [$block getName] in $::env(CHECK_DB)"
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "voltri_group"} {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      fail "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] != 4} {
  fail "[llength $partitions] instances of voltri_group, 4 expected"
}

# Two columns by x and two rows by y. Each column must hold one partition of
# each row, else the 2x2 arrangement is broken.
set by_x [lsort -integer -index 1 $partitions]
set west [lrange $by_x 0 1]
set east [lrange $by_x 2 3]
set by_y [lsort -integer -index 2 $partitions]
set south [lrange $by_y 0 1]
set north [lrange $by_y 2 3]
foreach column [list $west $east] {
  set column [lsort -integer -index 2 $column]
  if {[lindex $column 0 4] > [lindex $column 1 2] || [lsearch -exact $south [lindex $column 0]] < 0} {
    fail "partitions [lindex $column 0 0] and [lindex $column 1 0] do not stand one above the other"
  }
}
if {[tcl::mathfunc::max [lindex $west 0 3] [lindex $west 1 3]] > [tcl::mathfunc::min [lindex $east 0 1] [lindex $east 1 1]]} {
  fail "the west and east columns overlap"
}

# Channels
set channels {}
foreach partition $west {
  lappend channels "[lindex $partition 0] to the west edge" [expr {[lindex $partition 1] - [$die xMin]}]
}
foreach partition $east {
  lappend channels "[lindex $partition 0] to the east edge" [expr {[$die xMax] - [lindex $partition 3]}]
}
foreach partition $south {
  lappend channels "[lindex $partition 0] to the south edge" [expr {[lindex $partition 2] - [$die yMin]}]
}
foreach partition $north {
  lappend channels "[lindex $partition 0] to the north edge" [expr {[$die yMax] - [lindex $partition 4]}]
}
foreach column [list $west $east] {
  lassign [lsort -integer -index 2 $column] lower upper
  lappend channels "[lindex $upper 0] to [lindex $lower 0], middle" [expr {[lindex $upper 2] - [lindex $lower 4]}]
}

set failures 0
set widest 0.0
foreach {name width} $channels {
  set width [expr {$width / $dbu}]
  set widest [expr {max($widest, $width)}]
  if {$width > 0 && $width <= $limit} {
    puts [format "pass: %-40s %7.2f um" $name $width]
  } else {
    puts [format "FAIL: %-40s %7.2f um" $name $width]
    incr failures
  }
}

set arm_west [tcl::mathfunc::max [lindex $west 0 3] [lindex $west 1 3]]
set arm_east [tcl::mathfunc::min [lindex $east 0 1] [lindex $east 1 1]]
puts [format "vertical arm of the spine, not a plain channel: %.2f um" [expr {($arm_east - $arm_west) / $dbu}]]

if {$failures} {
  fail [format "%d of %d channels above %g um or closed, widest %.2f um" $failures [expr {[llength $channels] / 2}] $limit $widest]
}
puts [format "PASS: widest plain channel %.2f um, limit %g um" $widest $limit]
