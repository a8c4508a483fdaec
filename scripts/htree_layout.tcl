# Wires and buffers of the H-tree in the top's final database, one line a
# fact, for make htree-report (openroad)

set database $::env(HTREE_DB)
set output $::env(HTREE_LAYOUT)
file delete $output
if {![file exists $database]} {
    puts "FAIL: no top database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne "voltri_lag"} {
    puts "FAIL: $database holds [$block getName], not voltri_lag"
    exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $output.new w]

proc fact {args} {
    puts $::channel [join $args \t]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    format "%.2f\t%.2f" [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set name [expr {[string first $root/ $database] == 0 ? [string range $database [string length $root/] end] : $database}]
fact input "top database" "$name (md5 [string range [lindex [exec md5sum $database] 0] 0 11])"

# Partitions
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "voltri_group"} {
        dict set partitions [$inst getName] $inst
    }
}
foreach name [lsort [dict keys $partitions]] {
    set inst [dict get $partitions $name]
    fact partition $name [$inst getOrient] [location $inst]
}

# Buffers, the roots of the top's trees and the delays ahead of them
# The H-tree's nets are the clock port's and those that its buffers drive.
set nets [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match htree_* $name]} {
        lappend nets [[$inst findITerm X] getNet]
        fact buffer $name [[$inst getMaster] getName] [location $inst]
    } elseif {[string match clock_root_* $name] || [regexp {^clk_\w+_delay\d+$} $name]} {
        fact buffer $name [[$inst getMaster] getName] [location $inst]
    }
}
if {[llength $nets] == 1} {
    puts "FAIL: no htree_* buffer in $database"
    exit 1
}

# Wire by layer
# Lengths are taken along the wire's centre line, from point to point of
# each path, so they read a little under the shapes' extent that
# check_clock_layers.tcl sums. Patches and vias add none.
proc wire_by_layer {net} {
    set lengths [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    set vias [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
    set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $starts} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode in $vias} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in $points} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return $lengths
}

set unrouted {}
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set lengths [wire_by_layer $net]
    foreach layer [lsort [dict keys $lengths]] {
        fact wire [$net getName] $pins $layer [format %.1f [expr {[dict get $lengths $layer] / $dbu}]]
    }
}
if {[llength $unrouted]} {
    puts "FAIL: [llength $unrouted] H-tree nets are not routed, such as [lindex $unrouted 0]"
    exit 1
}

fact end
close $channel
file rename -force $output.new $output
puts "htree_layout: [expr {[llength $nets] - 1}] H-tree buffers, facts in $output"
