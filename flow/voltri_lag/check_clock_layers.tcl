# Layers of the H-tree's routed wires. Run through ORFS ('make run') with
# CHECK_STAGE (a routed stage such as 6_final). The H-tree's nets are the
# clock port's net and every net that an htree_* buffer drives; CHECK_NETS
# adds others by name. Wire below Metal5 may only reach a pin: at most
# CHECK_STUB um of it for each pin of the net.
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stub [expr {[info exists ::env(CHECK_STUB)] ? $::env(CHECK_STUB) : 20.0}]

set nets [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    lappend nets [[$inst findITerm X] getNet]
  }
}
if {[info exists ::env(CHECK_NETS)]} {
  foreach name $::env(CHECK_NETS) {
    lappend nets [$block findNet $name]
  }
}

set failures 0
set total_high 0.0
set total_low 0.0
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "FAIL: [$net getName] is not routed"
    incr failures
    continue
  }
  set high 0.0
  set low 0.0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [$path_shape cget -layer]
      if {[$shape isVia] || $layer eq "NULL"} {
        continue
      }
      set length [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
      if {[$layer getName] in {Metal5 TopMetal1}} {
        set high [expr {$high + $length}]
      } else {
        set low [expr {$low + $length}]
      }
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set allowed [expr {$stub * $pins}]
  set total_high [expr {$total_high + $high}]
  set total_low [expr {$total_low + $low}]
  if {$low > $allowed} {
    puts [format "FAIL: %s has %.1f um below Metal5 for %d pins (%.1f um on Metal5 and TopMetal1)" \
      [$net getName] $low $pins $high]
    incr failures
  } else {
    puts [format "pass: %s, %.1f um on Metal5 and TopMetal1, %.1f um below for %d pins" \
      [$net getName] $high $low $pins]
  }
}
puts [format "H-tree nets: %d, %.0f um on Metal5 and TopMetal1, %.0f um below" [llength $nets] $total_high $total_low]
if {$failures} {
  puts "checks failed: $failures"
  exit 1
}
puts "all checks passed"
