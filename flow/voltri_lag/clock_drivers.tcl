# Clock drivers over the fanout limit
# The loads are halved in y, then in x, and so on, until each group holds
# at most the limit, and each group beyond the first gets a copy of the
# driver on a net of its own, beside it. Antenna diodes are no load and stay
# where they are.
proc split_half {loads axis} {
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc load_groups {loads limit axis} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set groups {}
  foreach half [split_half $loads $axis] {
    lappend groups {*}[load_groups $half $limit [expr {3 - $axis}]]
  }
  return $groups
}

proc split_clock_drivers {limit stage} {
  set block [ord::get_db_block]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [load_groups $loads $limit 2]
    set input_net [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$copies]
      set copy_net [odb::dbNet_create $block [$net getName]_copy$copies]
      $copy_net setSigType CLOCK
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input_net
      [$copy findITerm X] connect $copy_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    puts "$stage: [$inst getName] drove [llength $loads] loads, now [llength $groups] drivers"
  }
  return $copies
}
