# Pins of voltri_group, drawn as the northwest copy (R0)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Four Metal3 tracks between signal pins
set pitch 1.68

# Lane or port of a bus bit: eg_data[37] belongs to lane 1, rx_data[9] to port 1
proc pin_group {name} {
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        return 0
    }
    switch -- $base {
        eg_data - rx_data {return [expr {$bit / [expr {$base eq "eg_data" ? 32 : 8}]}]}
        eg_bytes {return [expr {$bit / 2}]}
        default {return $bit}
    }
}

# Names of the ports that match patterns, in the order of the list of base
# names, then by bit. With grouped, lanes or ports come first.
proc ordered_ports {patterns bases {grouped 0}} {
    set keyed {}
    foreach port [get_ports $patterns] {
        set name [get_name $port]
        regexp {^(\w+)} $name -> base
        set rank [lsearch -exact $bases $base]
        if {$rank < 0} {
            set rank [llength $bases]
        }
        regexp {\[(\d+)\]$} $name -> bit
        lappend keyed [list [expr {$grouped ? [pin_group $name] : 0}] $rank $base [expr {[info exists bit] ? $bit : 0}] $name]
        unset -nocomplain bit
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -dictionary -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 4}]
}

# Place pins in a column on one vertical edge, from y upwards
proc pin_column {names x y pitch} {
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] \
            -pin_size {1.0 0.2} -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

# West edge: the four receive ports, port 0 at the bottom
set receive [ordered_ports rx_* {rx_valid rx_data rx_last rx_error rx_ready} 1]
pin_column $receive $die_left [expr {$middle - [llength $receive] * $pitch / 2}] $pitch

# East edge: the clock tap in the middle, on Metal5
place_pin -pin_name clk -layer Metal5 -location [list $die_right $middle] \
    -pin_size {2.0 0.4} -force_to_die_boundary

# Egress lanes and completions above the clock, lane 0 next to it
set egress [ordered_ports {eg_* done_*} {eg_valid eg_last eg_bytes eg_data eg_credit done_valid done_discard} 1]
pin_column $egress $die_right [expr {$middle + 4 * $pitch}] $pitch

# Configuration, credits, requests, reset and scan below the clock
set others {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ni [concat $receive $egress clk]} {
        lappend others $name
    }
}
set others [ordered_ports $others {rsp_valid rsp_grant rsp_member req_valid req_bucket req_cells req_words
    crd_valid crd_ecid crd_tc crd_count crd_match cfg_valid cfg_write cfg_addr cfg_wdata
    cfg_ready cfg_rvalid cfg_rdata cfg_error rst_n scan_en test_mode scan_in scan_out}]
pin_column [lreverse $others] $die_right [expr {$middle - 4 * $pitch - ([llength $others] - 1) * $pitch}] $pitch
