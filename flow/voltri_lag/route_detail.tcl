# Ahead of detailed routing
# Antenna repair in this stage routes the touched nets again through the
# global router, which otherwise takes the stock layers and capacities here.
# In the first full route it took H-tree nets down to Metal3 and Metal4 for
# up to 1.3 mm, so the settings of route_prep.tcl are repeated.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
source [file join [file dirname [info script]] strap_columns.tcl]
set_routing_layers -clock Metal5-TopMetal1

source [file join [file dirname [info script]] supplies.tcl]

# Global routes
# The flow checks that global routing left routes in the database, and its
# check fails on any net without a guide, the drawn H-tree nets too, which
# carry fixed wires instead. It is replaced by one that takes a net with a
# wire as routed.
if {[info commands ::grt::have_guides_or_nothing] eq ""} {
  rename ::grt::have_routes ::grt::have_guides_or_nothing
  proc ::grt::have_routes {} {
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getTermCount] > 1 && ![llength [$net getGuides]] &&
          [$net getWire] eq "NULL"} {
        puts "route_detail: [$net getName] has neither a guide nor a wire"
        return 0
      }
    }
    return 1
  }
}

# Antenna repair
# The H-tree's drawn nets are do-not-touch and have no guides. The flow's
# antenna repair after detailed routing took the west edge leg's wire
# (clk_htree_west_middle) and left the net open, so the flow stopped on an
# unrouted net after an hour of routing. The drawn nets are made special
# while the repair runs, which it skips, and the check after the repair and
# the sign-off antenna check still judge them.
if {[info commands ::repair_antennas_of_all_nets] eq ""} {
  rename ::repair_antennas ::repair_antennas_of_all_nets
  proc ::repair_antennas {args} {
    set drawn {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isDoNotTouch] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net setSpecial
        lappend drawn $net
      }
    }
    puts "route_detail: [llength $drawn] drawn nets left out of antenna repair"
    set result [::repair_antennas_of_all_nets {*}$args]
    foreach net $drawn {
      $net clearSpecial
    }
    return $result
  }
}
