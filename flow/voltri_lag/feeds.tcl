# Supply feed points: both ends of every TopMetal2 strap, on the west and
# east die edges, one line each (net, x and y in um)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set feeds [open $::env(RESULTS_DIR)/power_feeds.txt w]
set count 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      puts $feeds [format "%s %.3f %.3f" $net [expr {[$die xMin] / $dbu}] $y]
      puts $feeds [format "%s %.3f %.3f" $net [expr {[$die xMax] / $dbu}] $y]
      incr count
    }
  }
}
close $feeds
if {$count == 0} {
  error "feeds: no TopMetal2 strap runs from the west die edge to the east one"
}
puts "feeds: $count TopMetal2 straps, fed at both ends"
