# H-tree nets of a top database and their routed wire, sourced by
# check_clock_layers.tcl and scripts/htree_wires.tcl

# The clock port's net and every net that an htree_* buffer drives
proc htree_nets {block} {
  set nets [list [[$block findBTerm clk] getNet]]
  foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $nets
}

# Routed length of a net in um by layer, vias left out. The net must have
# a wire.
proc wire_by_layer {net} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set lengths [dict create]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [$path_shape cget -layer]
      if {[$shape isVia] || $layer eq "NULL"} {
        continue
      }
      set name [$layer getName]
      set length [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
      dict set lengths $name [expr {[dict exists $lengths $name] ? [dict get $lengths $name] + $length : $length}]
    }
  }
  return $lengths
}
