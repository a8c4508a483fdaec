# Delays between the roots of the top's own trees and the trees
# Each root's registers aim at the registers of the partitions: a partition
# is clocked TOP_GROUP_INSERTION after its tap. The port stage and edge
# roots of a partition aim at that partition, the core and the clock gates
# at the mean of all four. Arrivals are taken at TOP_CLOCK_CORNER.

source /opt/signoff/sdc.tcl

proc clock_targets {} {
  set block [ord::get_db_block]
  set corner $::env(TOP_CLOCK_CORNER)
  set insertion [expr {$::env(TOP_GROUP_INSERTION) * 1e-9}]
  sta::worst_slack_cmd max
  set targets {}
  set sum 0.0
  foreach group {0 1 2 3} {
    set tap [pin_arrival [get_pins u_group$group/clk] $corner]
    set arrival [expr {$tap + $insertion}]
    foreach name [list clk_port$group clk_edge$group] {
      if {[$block findNet $name] ne "NULL"} {
        dict set targets $name $arrival
      }
    }
    set sum [expr {$sum + $arrival}]
    puts [format "balance: tap of partition %d at %.3f ns, its registers at %.3f ns" $group \
      [expr {$tap * 1e9}] [expr {$arrival * 1e9}]]
  }
  foreach name {clk_core clk_gates} {
    if {[$block findNet $name] ne "NULL"} {
      dict set targets $name [expr {$sum / 4}]
    }
  }
  return $targets
}

# Latency of a clock pin at a corner, in seconds
proc pin_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} {
    error "balance: no clk arrival at [get_full_name $pin]"
  }
  dict get $found clk $corner
}

# Register clock pins below a root net, through the tree's buffers and
# clock gates. Macros are left out, as in the mean that port budgets use.
proc tree_registers {net} {
  set by_name {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set by_name [string map {\\ {}} [get_full_name [$pin instance]]] $pin
  }
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend pins [dict get $by_name [string map {\\ {}} [$inst getName]]]
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $corner]}]
  }
  expr {$total / [llength $pins]}
}

# Delays go between a root buffer and its tree, next to the tree's first
# buffer. The root buffer ends a drawn net of the H-tree, whose fixed wire
# lands on its input pin, so that net keeps its pins whatever the delays.

# The delay cell that drives a root net, or NULL
proc last_delay {root_net} {
  set driver [[[ord::get_db_block] findNet $root_net] getFirstOutput]
  if {$driver eq "NULL" || ![string match ${root_net}_delay* [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# The root buffer is kept from repair, so it is released while its output
# moves.
proc move_output {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc add_delay {root_net master} {
  set block [ord::get_db_block]
  set net [$block findNet $root_net]
  set index 0
  while {[$block findInst ${root_net}_delay$index] ne "NULL"} {
    incr index
  }
  set name ${root_net}_delay$index
  set driver [$net getFirstOutput]
  set beside [$driver getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set beside [$iterm getInst]
      break
    }
  }
  set cell [odb::dbInst_create $block $master $name]
  lassign [$beside getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  # The net is named apart from its cell, since SPEF readers take a name
  # that is both for the instance.
  set upstream [odb::dbNet_create $block ${root_net}_delayed$index]
  $upstream setSigType CLOCK
  move_output $driver $upstream
  [$cell findITerm A] connect $upstream
  [$cell findITerm X] connect $net
  return $cell
}

proc remove_delay {cell} {
  $cell setDoNotTouch 0
  set upstream [[$cell findITerm A] getNet]
  set net [[$cell findITerm X] getNet]
  [$cell findITerm A] disconnect
  [$cell findITerm X] disconnect
  move_output [$upstream getFirstOutput] $net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $upstream
}

# Cells go in behind each root, longest first, until its registers' mean
# arrival is within the tolerance of the target. A cell that overshoots is
# swapped for the next shorter one, and a root that arrives late loses the
# cells next to its tree. The shortest step (a small buffer) is under 0.1 ns at
# the slow corner, so the tolerance is 0.05 ns.
proc balance_roots {targets} {
  set block [ord::get_db_block]
  set corner $::env(TOP_CLOCK_CORNER)
  set tolerance 0.05e-9
  dict for {root_net target} $targets {
    set pins [tree_registers [$block findNet $root_net]]
    set before [mean_arrival $pins $corner]
    set steps $::env(TOP_CLOCK_DELAY_CELLS)
    for {set round 0} {$round < 30} {incr round} {
      set gap [expr {$target - [mean_arrival $pins $corner]}]
      if {abs($gap) <= $tolerance} {
        break
      }
      if {$gap < 0} {
        set cell [last_delay $root_net]
        if {$cell eq "NULL"} {
          break
        }
        remove_delay $cell
        continue
      }
      set placed 0
      foreach master_name $steps {
        set cell [add_delay $root_net [[ord::get_db] findMaster $master_name]]
        if {[mean_arrival $pins $corner] - $target <= $tolerance} {
          set placed 1
          break
        }
        remove_delay $cell
      }
      if {!$placed} {
        break
      }
    }
    set cells 0
    foreach inst [$block getInsts] {
      if {[string match ${root_net}_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr cells
      }
    }
    puts [format "balance: %s with %d registers from %.3f to %.3f ns, %d delay cells, target %.3f ns" \
      $root_net [llength $pins] [expr {$before * 1e9}] [expr {[mean_arrival $pins $corner] * 1e9}] \
      $cells [expr {$target * 1e9}]]
  }
}

# OpenSTA crashes when the source path of a generated clock changes under
# it (a cell ahead of the gates' root), so generated clocks are removed
# while the delays change. read_flow_sdc restores them.
proc drop_generated_clocks {} {
  foreach clock [all_clocks] {
    if {[$clock is_generated]} {
      delete_generated_clock $clock
    }
  }
}

# The SDC with the tree built: port budgets count from the registers' mean
# clock arrival.
proc read_flow_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]

  # With both corners in one session, OpenSTA gives the generated axil_clk
  # the slow corner's latency up to its gate at the fast corner too, so the
  # hold misses between it and clk are not real, and the delay cells that
  # hold repair put on them cost 2.4 ns of setup at the slow corner. Those
  # paths are left out of hold repair here and repaired after the tree at
  # each corner alone (eco_hold.tcl), as sign-off times them. Paths within
  # axil_clk, the AXI4-Lite inputs among them, see the same latency at both
  # ends and stay in.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks axil_clk]
  set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks clk]
}
