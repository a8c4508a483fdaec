# Wires and buffers of the H-tree in the top's final database, one line a
# fact, for make htree-report (openroad)

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow voltri_lag htree_nets.tcl]

set database $::env(HTREE_DB)
set output $::env(HTREE_WIRES)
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

set root [file dirname $script_dir]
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
set buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match htree_* $name]} {
        fact buffer $name [[$inst getMaster] getName] [location $inst]
        incr buffers
    } elseif {[string match clock_root_* $name] || [regexp {^clk_\w+_delay\d+$} $name]} {
        fact buffer $name [[$inst getMaster] getName] [location $inst]
    }
}
if {!$buffers} {
    puts "FAIL: no htree_* buffer in $database"
    exit 1
}

# Wire of each net by layer
set unrouted {}
foreach net [htree_nets $block] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set lengths [wire_by_layer $net]
    foreach layer [lsort [dict keys $lengths]] {
        fact wire [$net getName] $pins $layer [format %.1f [dict get $lengths $layer]]
    }
}
if {[llength $unrouted]} {
    puts "FAIL: [llength $unrouted] H-tree nets are not routed, such as [lindex $unrouted 0]"
    exit 1
}

fact end
close $channel
file rename -force $output.new $output
puts "htree_wires: $buffers H-tree buffers, facts in $output"
