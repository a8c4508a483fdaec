# Delays behind the roots of the top's own trees, then timing repair on the built tree
source [file join [file dirname [info script]] balance.tcl]

# Registers on upper tree levels
# The tree builder left a few registers on nets that also drive its
# buffers, one of them 1.4 mm from its driver, where the clock pin's slew
# was 0.30 ns against 0.15 ns. Each moves to the nearest leaf net of the
# same tree that has room under the fanout limit and stands within 100 um,
# or else gets a leaf buffer of its own beside it. The builder's dummy
# loads (clkload*) stay where it put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set buffered 0
foreach root $::clock_roots {
  set leaves {}
  set upper {}
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        incr buffers
      } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {!$buffers} {
      dict set leaves $net [llength [$net getITerms]]
    } elseif {[llength $registers]} {
      lappend upper {*}$registers
    }
  }
  foreach iterm $upper {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set best NULL
    set nearest NULL
    dict for {leaf pins} $leaves {
      set driver [[$leaf getFirstOutput] getInst]
      lassign [$driver getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "NULL" || $distance < $nearest_distance} {
        set nearest $driver
        set nearest_distance $distance
      }
      # A leaf's pins count its driver too
      if {$pins > $::env(CTS_CLUSTER_SIZE) || $distance > 100 * $dbu} {
        continue
      }
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      $iterm disconnect
      $iterm connect $best
      dict incr leaves $best
      incr moved
      puts [format "clock_post: %s moved to %s" [$inst getName] [$best getName]]
      continue
    }
    if {$nearest eq "NULL"} {
      error "clock_post: $root has no leaf net"
    }
    set upstream [$iterm getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_lone_$buffered]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_lone_$buffered]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $net
    $iterm connect $net
    incr buffered
    puts [format "clock_post: %s on a leaf buffer of its own (%s)" [$inst getName] [[$nearest getMaster] getName]]
  }
}
global_connect
puts "clock_post: $moved registers moved from upper tree levels to leaf nets, $buffered given leaf buffers"

# Member table SRAM on the register tree
# The tree builder gives macro clock pins a tree of their own, two buffers
# deep, which reached the table SRAM 1.5 ns before the registers around it
# (flat skew -2.4 ns on the paths into the SRAM). Its clock pins move
# together to the nearest leaf of the registers' tree that has room for
# them and stands within 100 um, or else to one leaf buffer of their own
# fed from the net above the nearest leaf whose net has room, so that they
# arrive with the registers. The emptied buffers are removed.
set register_leaves {}
foreach root $::clock_roots {
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        incr buffers
      } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {!$buffers && $registers} {
      dict set register_leaves $net [llength [$net getITerms]]
    }
  }
}
set fanout_limit 8
set macro_pins 0
set macro_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "voltri_group"} {
    continue
  }
  set clock_pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "clock_post: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend clock_pins $iterm
    incr sum_x $x
    incr sum_y $y
  }
  if {![llength $clock_pins]} {
    continue
  }
  set count [llength $clock_pins]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]

  # Leaves by distance from the pins
  set ranked {}
  dict for {leaf pins} $register_leaves {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] leaf_x leaf_y
    lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
  }
  set ranked [lsort -integer -index 0 $ranked]
  if {![llength $ranked]} {
    error "clock_post: no register leaf for [$inst getName]"
  }

  # A leaf's pins count its driver too
  set target NULL
  foreach entry $ranked {
    lassign $entry distance leaf
    if {$distance > 100 * $dbu} {
      break
    }
    if {[dict get $register_leaves $leaf] + $count <= $::env(CTS_CLUSTER_SIZE) + 1} {
      set target $leaf
      break
    }
  }
  if {$target ne "NULL"} {
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $target
    }
    dict incr register_leaves $target $count
    puts [format "clock_post: %d clock pins of %s moved to %s" $count [$inst getName] [$target getName]]
  } else {
    set upstream NULL
    foreach entry $ranked {
      set driver [[[lindex $entry 1] getFirstOutput] getInst]
      set net [[$driver findITerm A] getNet]
      if {[llength [$net getITerms]] - 1 < $fanout_limit} {
        set upstream $net
        set nearest $driver
        break
      }
    }
    if {$upstream eq "NULL"} {
      error "clock_post: no net above a register leaf has room for the clock of [$inst getName]"
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$macro_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $net
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $net
    }
    incr macro_buffers
    puts [format "clock_post: %d clock pins of %s on a leaf buffer of their own, fed from %s" \
      $count [$inst getName] [$upstream getName]]
  }
  incr macro_pins $count
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      puts "clock_post: [$inst getName] drives nothing and is removed"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}
puts "clock_post: $macro_pins macro clock pins moved to the register tree"

# With a buffer every CTS_BUF_DISTANCE the tree builder hangs all leaf
# buffers of a short branch, such as axil_clk's, on its first buffer.
source [file join [file dirname [info script]] clock_drivers.tcl]
puts "clock_post: [split_clock_drivers 8 clock_post] clock driver copies"
global_connect

# Clock nets are estimated on Metal5, where the router puts all but their
# leaves. The platform's clock wire has 3.6 times Metal5's resistance, and
# the long nets of the H-tree looked 0.5 ns slower each than they route.
set_wire_rc -clock -layer Metal5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
drop_generated_clocks

# The delays are sized, legalized and sized again. Legalizing spreads the
# cells of a chain, which all stand on their root's spot at first.
balance_roots [clock_targets]
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
estimate_parasitics -placement
balance_roots [clock_targets]
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement

read_flow_sdc
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_delays.odb

# The flow SDC leaves scan_en and test_mode free. Through the partitions'
# views and the reset and clock-gate bypasses they carry setups of several
# nanoseconds, which repair cannot mend and which the sign-off modes hold
# constant. Setup is repaired with both at 0, as in func mode, and hold
# with both free, so that shift paths are repaired too.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
repair_timing_helper -setup
unset_case_analysis $test_ports
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Table clock against its capture flops
source [file join [file dirname [info script]] .. common capture.tcl]
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_256x16* [[$inst getMaster] getName]]} {
    continue
  }
  set total 0.0
  set flops [capture_flops $inst]
  foreach entry $flops {
    set pin [get_pins -of_objects [get_cells [[lindex $entry 1] getName]] -filter "name == CLK"]
    set total [expr {$total + [pin_arrival $pin slow]}]
  }
  set sram [pin_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"] slow]
  puts [format "clock_post: table SRAM clock at %.3f ns, its %d capture flops at %.3f ns (slow)" \
    [expr {$sram * 1e9}] [llength $flops] [expr {$total / [llength $flops] * 1e9}]]
}

source [file join [file dirname [info script]] report_stage.tcl]
