# Flat timing of voltri_lag with its four partitions, one mode and one corner a session (sta)

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc flag {name} {
    expr {[info exists ::env($name)] && $::env($name) eq "1"}
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set reports [need FLAT_REPORTS]
set summary_file [need FLAT_SUMMARY]
set top_netlist [need FLAT_TOP_NETLIST]
set group_netlist [need FLAT_GROUP_NETLIST]
set groups {u_group0 u_group1 u_group2 u_group3}
set script_dir [file dirname [file normalize [info script]]]
file mkdir $reports [file dirname $summary_file]
file delete $summary_file

# Paths in full for the hand-off, and their excerpt
set paths_dir [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : ""}]
set excerpt [dict create]
if {$paths_dir ne ""} {
    set excerpt_file [need FLAT_EXCERPT]
    file delete $excerpt_file
    file mkdir $paths_dir
}
set session_start [clock seconds]

proc step {name} {
    puts "[format %5d [expr {[clock seconds] - $::session_start}]] s: $name"
}

# Lines of the summary, written at the end
set summary {}
proc note {line} {
    lappend ::summary $line
    puts $line
}

# Files by their path in the project, inputs with the start of their MD5 sum
proc project_path {path} {
    set root [file dirname $::script_dir]
    if {[string first $root/ $path] == 0} {
        return [string range $path [string length $root/] end]
    }
    return $path
}

proc shown {path} {
    if {![file exists $path]} {
        return $path
    }
    return "[project_path $path] (md5 [string range [lindex [exec md5sum $path] 0] 0 11])"
}

# Libraries
# The standard cells come from the flow's platform, as in the flow and the
# sign-off runs. The kit's own copy is a later revision with min and max
# pin capacitances, which put 34 ps more skew on clock branches that split
# at a partition's clock pin, so hold read 0.035 ns worse than sign-off's
# inside the partitions.
set cell_libraries $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        fail "unknown corner $corner"
    }
}
set liberty_files [list $cell_libraries/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    lappend liberty_files $libraries/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
foreach file $liberty_files {
    if {![file exists $file]} {
        fail "no Liberty file $file"
    }
    read_liberty $file
}

# Netlists
# The partition's netlist defines voltri_group, so the four instances link
# to its gates and no abstract is read.
step "read netlists"
foreach file [list $top_netlist $group_netlist] {
    if {![file exists $file]} {
        fail "no netlist $file"
    }
    read_verilog $file
}
if {![link_design voltri_lag]} {
    fail "voltri_lag does not link"
}
foreach group $groups {
    set instance [get_cells -quiet $group]
    if {[llength $instance] != 1} {
        fail "no instance $group"
    }
    if {[get_property $instance ref_name] ne "voltri_group" || ![get_property $instance is_hierarchical]} {
        fail "$group is not a linked voltri_group ([get_property $instance ref_name])"
    }
}
set unlinked {}
set leaf_count 0
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    incr leaf_count
    if {[get_property $instance liberty_cell] in {"" NULL}} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
if {[llength $unlinked]} {
    puts "unlinked instances:\n  [join [lrange $unlinked 0 19] "\n  "]"
    fail "[llength $unlinked] instances have no Liberty cell"
}

# Fault case for the tap check
# FLAT_SLOW_TAP names a partition whose clock buffer in the top becomes a
# delay cell of the same pins, so its tap arrives late. It is done before
# the SPEF is read, so the parasitics still fit.
set top_edit ""
if {[info exists ::env(FLAT_SLOW_TAP)] && $::env(FLAT_SLOW_TAP) ne ""} {
    set net [get_nets -of_objects [get_pins $::env(FLAT_SLOW_TAP)/clk]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        fail "fault case: no single cell drives [get_full_name $net]"
    }
    set driver [get_cells -of_objects $drivers]
    if {![string match sg13g2_buf_* [get_property $driver ref_name]]} {
        fail "fault case: [get_full_name $driver] is a [get_property $driver ref_name], not a buffer"
    }
    puts "fault case: [get_full_name $driver] ([get_property $driver ref_name]) becomes sg13g2_dlygate4sd3_1"
    replace_cell $driver sg13g2_dlygate4sd3_1
    set top_edit ", with [get_full_name $driver] made a sg13g2_dlygate4sd3_1"
}

# Parasitics
# The SPEF is read before the SDC, so the port loads are set before the
# first delay calculation reduces the networks.
step "read parasitics"
set with_spef [expr {![flag FLAT_NO_SPEF]}]
if {$with_spef} {
    set top_spef [need FLAT_TOP_SPEF]
    set group_spef [need FLAT_GROUP_SPEF]
    foreach file [list $top_spef $group_spef] {
        if {![file exists $file]} {
            fail "no SPEF $file"
        }
    }
    # Every name in the SPEF must be found in the netlist, so the reader's
    # warnings are caught. The flow's 6_final.v, for one, lacks the antenna
    # diodes that the extraction names.
    sta::redirect_string_begin
    set spef_error [catch {
        read_spef $top_spef
        foreach group $groups {
            read_spef -path $group $group_spef
        }
    } message]
    set spef_log [sta::redirect_string_end]
    set channel [open $reports/spef.log w]
    puts $channel $spef_log
    close $channel
    if {$spef_error} {
        fail "read_spef: $message"
    }
    set spef_warnings [regexp -all -line {^(Warning|Error)} $spef_log]
    if {$spef_warnings} {
        puts [join [lrange [split $spef_log \n] 0 9] \n]
        fail "read_spef gave $spef_warnings warnings, see $reports/spef.log"
    }
} else {
    set top_spef "none, development run"
    set group_spef "none, development run"
}

# Constraints
# The SDC takes its port budgets from the registers' mean clock arrival,
# which it measures only with the tree marked as built.
step "read constraints"
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc [need FLAT_SDC]
set_propagated_clock [all_clocks]

# Annotation
# OpenSTA lists the drivers without parasitics and those whose loads are
# only partly annotated. A driver without loads, such as the output of a
# tree's dummy load cell, has no net to extract and is left out. Every
# other listed driver fails the run.
step "check annotation"
set annotation_file $reports/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set annotation [split [read $channel] \n]
close $channel
set listed [dict create unannotated {} partial {}]
set section ""
foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count(unannotated)]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count(partial)]} {
        set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict lappend listed $section $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
        # an unannotated load of the driver above
    } elseif {[string trim $line] ne ""} {
        fail "report_parasitic_annotation line not understood: $line"
    }
}
foreach section {unannotated partial} {
    if {![info exists count($section)] || $count($section) != [llength [dict get $listed $section]]} {
        fail "report_parasitic_annotation not understood, see $annotation_file"
    }
}

# A name that is not found counts as loaded. A port's net has its name.
proc has_loads {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        return 1
    }
    if {$net in {"" NULL}} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            return 1
        }
    }
    return [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
}
set unannotated 0
set unloaded 0
if {!$with_spef} {
    dict set listed unannotated {}
}
foreach name [dict get $listed unannotated] {
    if {[has_loads $name]} {
        incr unannotated
    } else {
        incr unloaded
    }
}
set partial [llength [dict get $listed partial]]

# Unit of a pin: a partition, a port or the top
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_group\d+)/} $name -> group]} {
        return $group
    }
    if {[string first / $name] < 0 && [llength [get_ports -quiet $name]]} {
        return port
    }
    return top
}

# Paths as records {slack start end start_unit end_unit}. Path ends are read
# at once, because the next search frees them. Their endpoint_clock_pin is
# not read: OpenSTA crashes on it for a path without a capture clock path.
proc path_records {args} {
    set records {}
    foreach path_end [find_timing_paths {*}$args] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        lappend records [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end] \
            [unit_of $start] [unit_of $end]]
    }
    return $records
}

# Hold paths from a register of one unit through the pins of a partition to
# a register of the other, worst first. Each record adds, as pins, the start
# and the end, the launch and the capture clock pin, and the last pin that
# their clock paths share.
proc spine_paths {group pin_direction from_unit to_unit} {
    set through [get_pins -filter "direction == $pin_direction" $group/*]
    set records {}
    foreach path_end [find_timing_paths -path_delay min -through $through -group_path_count 100 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        if {[unit_of $start] ne $from_unit || [unit_of $end] ne $to_unit} {
            continue
        }
        set launch [lreverse [[$path_end path] pins]]
        set capture [lreverse [[$path_end target_clk_path] pins]]
        set common ""
        foreach launch_pin $launch capture_pin $capture {
            if {[get_full_name $launch_pin] ne [get_full_name $capture_pin]} {
                break
            }
            set common $capture_pin
        }
        set launch_clock [lindex $launch [lsearch -exact [lmap pin $launch {get_full_name $pin}] [get_full_name $start]]-1]
        lappend records [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end] \
            $from_unit $to_unit $start $end $launch_clock [lindex $capture end] $common]
    }
    if {![llength $records]} {
        fail "no hold path from $from_unit to $to_unit through the $pin_direction pins of $group"
    }
    lsort -real -index 0 $records
}

proc record_line {record} {
    lassign $record slack start end start_unit end_unit
    format "%9.3f  %-8s %-8s %s -> %s" $slack $start_unit $end_unit $start $end
}

# Setup and hold
set timing_failures {}
set boundary [get_pins [lmap group $groups {string cat $group /*}]]
set check_args {-endpoint_path_count 1 -digits 3}
set detail_args {-fields {slew cap fanout input_pin} -format full_clock_expanded}

if {![flag FLAT_CLOCK_ONLY]} {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        step "report $check"
        set file $reports/$check.rpt
        set wns [worst_slack -$side]
        set tns [total_negative_slack -$side]

        # Every violating endpoint, and the paths through a partition pin
        set paths [path_records -path_delay $side -slack_max 0 -group_path_count 10000000 \
            -endpoint_path_count 1 -sort_by_slack]
        set crossing [path_records -path_delay $side -through $boundary -slack_max 0 \
            -group_path_count 10000000 -endpoint_path_count 1]
        set crossing_worst [lsort -real -index 0 [path_records -path_delay $side -through $boundary \
            -group_path_count 20 -endpoint_path_count 1]]
        note [format "%s: WNS %.3f ns, TNS %.3f ns, %d violating endpoints" $check $wns $tns [llength $paths]]
        if {[llength $paths]} {
            lappend timing_failures "[llength $paths] $check violations"
        }

        set by_unit [dict create]
        foreach record $paths {
            dict incr by_unit [lindex $record 4]
        }
        set counts {}
        foreach unit [concat top port $groups] {
            lappend counts "$unit [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : 0}]"
        }
        note "$check violating endpoints by unit: [join $counts {, }]"
        if {[llength $crossing_worst]} {
            set worst_crossing [format "%.3f ns" [lindex $crossing_worst 0 0]]
        } else {
            set worst_crossing "no path"
        }
        note "$check through a partition pin: worst $worst_crossing, [llength $crossing] violating endpoints"

        set channel [open $file w]
        puts $channel "Flat timing, $check, mode $mode, corner $corner"
        puts $channel [format "WNS %.3f ns, TNS %.3f ns, %d violating endpoints\n" $wns $tns [llength $paths]]
        puts $channel "violating endpoints, worst first (slack, start unit, end unit, path)"
        foreach record [lrange $paths 0 199] {
            puts $channel [record_line $record]
        }
        if {[llength $paths] > 200} {
            puts $channel "... [expr {[llength $paths] - 200}] more"
        }
        puts $channel "\nworst paths through a partition pin"
        foreach record $crossing_worst {
            puts $channel [record_line $record]
        }
        puts $channel ""
        close $channel
        report_checks -path_delay $side {*}$check_args -group_path_count 20 -format end >> $file
        report_checks -path_delay $side {*}$check_args -group_path_count 5 {*}$detail_args >> $file
        report_checks -path_delay $side -through $boundary {*}$check_args -group_path_count 1 {*}$detail_args >> $file

        if {$paths_dir ne ""} {
            set worst [path_records -path_delay $side -group_path_count 10 -endpoint_path_count 1]
            dict set excerpt "$check, worst endpoints" [lmap record [lrange [lsort -real -index 0 $worst] 0 9] {record_line $record}]
            dict set excerpt "$check through a partition pin" [lmap record [lrange $crossing_worst 0 9] {record_line $record}]
            report_checks -path_delay $side {*}$check_args -group_path_count 50 -sort_by_slack {*}$detail_args \
                > $paths_dir/$check.rpt
            report_checks -path_delay $side -through $boundary {*}$check_args -group_path_count 20 -sort_by_slack \
                {*}$detail_args > $paths_dir/${check}_boundary.rpt
        }
    }

    # Hold between the spine and the port registers of each partition
    if {$paths_dir ne ""} {
        step "report spine hold"
        set spine_file $paths_dir/hold_spine.rpt
        file delete $spine_file
        set spine {}
        foreach group $groups {
            foreach {pin_direction from_unit to_unit} [list input top $group output $group top] {
                set records [spine_paths $group $pin_direction $from_unit $to_unit]
                lappend spine [lindex $records 0]
                foreach record [lrange $records 0 2] {
                    report_checks -path_delay min -from [lindex $record 5] -to [lindex $record 6] \
                        {*}$check_args {*}$detail_args >> $spine_file
                }
            }
        }
        dict set excerpt "hold between the spine and each partition's port registers, worst of each direction" \
            [lmap record $spine {record_line $record}]

        # Worst slack through each port group, the four partitions' pins
        # together and the top's ports by name, bus bits and group numbers
        # alike (ag*_rx_data)
        step "report port groups"
        set port_groups [dict create]
        foreach pin [get_pins [lmap group $groups {string cat $group /*}]] {
            if {[get_property $pin name] ne "clk"} {
                dict lappend port_groups [list partition [regsub {\[\d+\]$} [get_property $pin name] {}] \
                    [get_property $pin direction]] $pin
            }
        }
        foreach port [get_ports *] {
            set name [regsub {^(ag|up)\d+_} [regsub {\[\d+\]$} [get_name $port] {}] {\1*_}]
            if {$name ne "clk"} {
                dict lappend port_groups [list top $name [get_property $port direction]] $port
            }
        }
        set lines {}
        foreach key [lsort [dict keys $port_groups]] {
            set objects [dict get $port_groups $key]
            lassign $key level name direction
            set ends [expr {$level eq "partition" ? "-through" : $direction eq "input" ? "-from" : "-to"}]
            set slacks {}
            foreach side {max min} {
                set worst [lsort -real [lmap path_end [find_timing_paths -path_delay $side $ends $objects -group_path_count 1] \
                    {get_property $path_end slack}]]
                if {[llength $worst]} {
                    lappend slacks [format %.3f [lindex $worst 0]]
                } else {
                    lappend slacks none
                }
            }
            lappend lines [format "  %-9s %-18s %-6s %4d %9s %9s" $level $name $direction [llength $objects] {*}$slacks]
        }
        dict set excerpt "worst slack through each port group (level, group, direction, pins, setup, hold in ns)" $lines
    }

    step "report other checks"
    set checks_file $reports/checks.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $checks_file
    report_check_types -min_pulse_width -recovery -removal -violators >> $checks_file
    check_setup -verbose >> $checks_file
}

# Clock measurements
set clock_failures 0
if {[flag FLAT_CLOCK_CHECK]} {
    step "clock measurements"
    source $script_dir/check_clock.tcl
}

# H-tree figures for make htree-report
if {[info exists ::env(FLAT_HTREE)] && $::env(FLAT_HTREE) ne ""} {
    step "H-tree figures"
    source $script_dir/htree_arrivals.tcl
}

# Summary
set failures $timing_failures
if {$with_spef && ($unannotated || $partial)} {
    lappend failures "$unannotated drivers unannotated, $partial partly"
}
if {$clock_failures} {
    lappend failures "$clock_failures clock checks"
}

if {[dict size $excerpt]} {
    set channel [open $excerpt_file w]
    puts $channel "Worst paths of voltri_lag, mode $mode, corner $corner, written by scripts/flat_timing.tcl"
    puts $channel "Inputs as in [file tail $summary_file], the paths in full in [project_path $paths_dir]."
    puts $channel "Paths: slack (ns), start unit, end unit, start -> end"
    dict for {title lines} $excerpt {
        puts $channel "\n$title"
        puts $channel [join $lines \n]
    }
    close $channel
}

set channel [open $summary_file w]
puts $channel "Flat timing of voltri_lag, mode $mode, corner $corner, written by scripts/flat_timing.tcl"
puts $channel "top netlist: [shown $top_netlist]$top_edit"
puts $channel "partition netlist: [shown $group_netlist]"
puts $channel "top parasitics: [shown $top_spef]"
puts $channel "partition parasitics: [shown $group_spef], for each of [join $groups {, }]"
puts $channel "libraries: [join [lmap file $liberty_files {file tail $file}] {, }]"
puts $channel "leaf instances: $leaf_count, none unlinked"
if {$with_spef} {
    puts $channel "annotation: $unannotated loaded drivers unannotated, $partial partly ($unloaded drivers without loads left out)"
} else {
    puts $channel "annotation: not checked, no parasitics read"
}
foreach line $summary {
    puts $channel $line
}
puts $channel "run time: [expr {[clock seconds] - $session_start}] s"
if {[llength $failures]} {
    puts $channel "result: FAIL ([join $failures {, }])"
} else {
    puts $channel "result: pass"
}
close $channel
step "summary in $summary_file"
exit [expr {[llength $failures] > 0}]
