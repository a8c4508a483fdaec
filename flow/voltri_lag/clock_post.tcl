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
# (flat skew -2.4 ns on the paths into the SRAM). Each clock pin moves to
# the nearest leaf of the registers' tree that has room and stands within
# 100 um, or else to a leaf buffer of its own fed from the net above the
# nearest leaf, so that it arrives with the registers. The emptied buffers
# are removed.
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
set macro_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "voltri_group"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "clock_post: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set best NULL
    set nearest NULL
    dict for {leaf pins} $register_leaves {
      set driver [[$leaf getFirstOutput] getInst]
      lassign [$driver getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "NULL" || $distance < $nearest_distance} {
        set nearest $driver
        set nearest_distance $distance
      }
      if {$pins > $::env(CTS_CLUSTER_SIZE) || $distance > 100 * $dbu} {
        continue
      }
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$nearest eq "NULL"} {
      error "clock_post: no register leaf for [$inst getName]"
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$best ne "NULL"} {
      $iterm disconnect
      $iterm connect $best
      dict incr register_leaves $best
      puts [format "clock_post: %s moved to %s" $name [$best getName]]
    } else {
      set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$macro_pins]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_macro_$macro_pins]
      $net setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
      [$buffer findITerm X] connect $net
      $iterm connect $net
      puts [format "clock_post: %s on a leaf buffer of its own beside %s" $name [$nearest getName]]
    }
    incr macro_pins
  }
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
global_connect
puts "clock_post: $macro_pins macro clock pins moved to the register tree"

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

source [file join [file dirname [info script]] report_stage.tcl]
