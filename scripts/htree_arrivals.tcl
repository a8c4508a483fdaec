# Clock arrivals of the H-tree and of the sinks below it, one line a fact,
# for make htree-report. Sourced by scripts/flat_timing.tcl after
# check_clock.tcl, whose arrivals it reads.

if {![info exists top_mean]} {
    fail "the clock measurements did not finish, so the H-tree has no figures"
}
set htree_file $::env(FLAT_HTREE)
set htree_channel [open $htree_file.new w]

proc fact {args} {
    puts $::htree_channel [join $args \t]
}

proc ns {value} {
    format %.3f $value
}

# Early, late and middle arrival of a pin's rising edge
proc edges_of {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    list $early $late [expr {($early + $late) / 2.0}]
}

fact session $mode $corner
fact input "top netlist" [shown $top_netlist]
fact input "partition netlist" [shown $group_netlist]
fact input "top parasitics" [shown $top_spef]
fact input "partition parasitics" [shown $group_spef]

# Taps
# A tap is read where check_clock.tcl reads it, at the cells that the
# partition's clk pin drives, and the top's buffer that drives the pin is
# given beside it.
foreach group $groups {
    set loads [dict get $tap_loads $group]
    set tap_early [mean [lmap pin $loads {get_property $pin arrival_min_rise}]]
    set tap_late [mean [lmap pin $loads {get_property $pin arrival_max_rise}]]
    set outside [get_nets -of_objects [get_pins $group/clk]]
    set driver [get_pins -quiet -of_objects $outside -filter "direction == output"]
    if {[llength $driver] != 1} {
        fail "no single driver of $group/clk"
    }
    fact tap $group [ns [expr {($tap_early + $tap_late) / 2.0}]] [ns $tap_early] [ns $tap_late] [get_full_name $driver] \
        {*}[lmap time [edges_of $driver] {ns $time}]
}

fact tap_spread [ns $tap_spread]

# Flip-flops and SRAM clock pins of each unit
foreach unit [concat $groups top] {
    set first ""
    set last ""
    foreach name $flop_names {
        if {[dict get $unit_of_sink $name] ne $unit} {
            continue
        }
        set time [dict get $arrival $name]
        if {$first eq "" || $time < [dict get $arrival $first]} {
            set first $name
        }
        if {$last eq "" || $time > [dict get $arrival $last]} {
            set last $name
        }
    }
    set times [dict get $unit_flops $unit]
    fact flops $unit [llength $times] [ns [mean $times]] $first [ns [dict get $arrival $first]] \
        $last [ns [dict get $arrival $last]] [ns [dict get $late $last]]
    foreach name [lsort $sram_names] {
        if {[dict get $unit_of_sink $name] eq $unit} {
            fact sram $unit $name [ns [dict get $arrival $name]] [ns [dict get $late $name]]
        }
    }
}

# Roots of the top's trees
# A top register belongs to the root whose net is the first found up its
# clock path (htree.tcl names them clk_portN, clk_edgeN, clk_core and
# clk_gates), or to the clock port when it hangs on the H-tree itself.
# Nets already traced are remembered.
set root_of_net [dict create]
proc clock_root {pin} {
    set net [get_nets -of_objects $pin]
    set passed {}
    while {1} {
        set name [get_full_name $net]
        if {[dict exists $::root_of_net $name]} {
            set root [dict get $::root_of_net $name]
            break
        }
        if {[regexp {^clk_(port\d+|edge\d+|core|gates)$} $name]} {
            set root $name
            break
        }
        lappend passed $name
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set root "clk port"
            break
        }
        set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "name == A || name == CLK"]
        if {[llength $driver] != 1 || [llength $input] != 1 || [llength $passed] > 40} {
            set root "unknown"
            break
        }
        set net [get_nets -of_objects $input]
    }
    foreach name $passed {
        dict set ::root_of_net $name $root
    }
    return $root
}

set root_times [dict create]
foreach name $flop_names {
    if {[dict get $unit_of_sink $name] eq "top"} {
        dict lappend root_times [clock_root [get_pins $name]] [dict get $arrival $name]
    }
}
dict for {root times} $root_times {
    fact root $root [llength $times] [ns [mean $times]] [ns [tcl::mathfunc::min {*}$times]] \
        [ns [tcl::mathfunc::max {*}$times]]
}

# Buffers of the H-tree, the roots and the delays ahead of them
foreach pattern {htree_* clock_root_* clk_*_delay*} {
    foreach cell [lsort [lmap cell [get_cells -quiet $pattern] {get_full_name $cell}]] {
        set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
        fact buffer $cell [get_property [get_cells $cell] ref_name] {*}[lmap time [edges_of $output] {ns $time}]
    }
}

# Skew and insertion as check_clock.tcl measured them
fact insertion [ns $worst_late] $worst_name
fact spread [ns $spread] [llength $flop_names] [ns $spread_all]
fact path_skew [ns $worst_skew] $path_count $worst_skew_path
fact offset [ns $top_mean] [ns $group_mean] [ns $offset]

# Hold between the spine and the port registers
# The OCV of a hold path is what the derates take from its slack on the
# part of the tree that launch and capture do not share: the launch clock
# early and the capture clock late, less the pessimism given back at the
# common pin.
foreach group $groups {
    foreach {pin_direction from_unit to_unit} [list input top $group output $group top] {
        foreach record [lrange [spine_paths $group $pin_direction $from_unit $to_unit] 0 4] {
            lassign $record slack start end - - - - launch capture common
            set times {}
            foreach pin [list $launch $capture $common] {
                lappend times {*}[lmap time [lrange [edges_of $pin] 0 1] {ns $time}]
            }
            fact hold $group [expr {$pin_direction eq "input" ? "into" : "out of"}] [ns $slack] $start $end \
                {*}[lmap pin [list $launch $capture $common] {get_full_name $pin}] {*}$times
        }
    }
}

fact end
close $htree_channel
file rename -force $htree_file.new $htree_file
