# SRAM clocks against the registers around each SRAM, one corner at a time,
# with the sign-off SDC in func mode. Run through ORFS ('make run') with
# CHECK_STAGE, CHECK_CORNER (slow or fast), CHECK_SPEF (extracted
# parasitics of that corner, else placement estimates) and CHECK_SDC.

source [file join [file dirname [info script]] capture.tcl]
set corner $::env(CHECK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extraction $::env(CHECK_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Clock arrival of a register or macro clock pin, in ns
proc arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk]} {
        error "report_sram_clock: no clk arrival at [get_full_name $pin]"
    }
    return [expr {[lindex [dict values [dict get $found clk]] 0] * 1e9}]
}

proc clock_pin {inst name} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"
}

# Registers whose outputs reach a macro's input pins, through logic only
proc launch_flops {macro} {
    set pending {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend pending $net
        }
    }
    set seen {}
    set flops {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
                dict set flops [$inst getName] $inst
            } elseif {![[$inst getMaster] isBlock]} {
                foreach input [$inst getITerms] {
                    set source [$input getNet]
                    if {[$input isInputSignal] && $source ne "NULL" && [$source getSigType] eq "SIGNAL"} {
                        lappend pending $source
                    }
                }
            }
        }
    }
    return [dict values $flops]
}

proc spread {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    format "%.3f %.3f %.3f" [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

proc slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    format "%.3f" [get_property [lindex $paths 0] slack]
}

puts "\n$::env(CHECK_STAGE), $corner corner, func mode, $parasitics"
puts "arrivals in ns as min mean max; skew is the SRAM clock less the launch mean, and the capture mean less the SRAM clock"
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "voltri_group"} {
        continue
    }
    incr macros
    set name [$inst getName]
    set sram [arrival [clock_pin $inst A_CLK]]
    set launch [lmap flop [launch_flops $inst] {arrival [clock_pin $flop CLK]}]
    set capture [lmap entry [capture_flops $inst] {arrival [clock_pin [lindex $entry 1] CLK]}]
    if {![llength $launch] || ![llength $capture]} {
        error "report_sram_clock: $name has [llength $launch] launch and [llength $capture] capture flops"
    }
    lassign [spread $launch] launch_min launch_mean launch_max
    lassign [spread $capture] capture_min capture_mean capture_max
    set pins [get_pins -of_objects [get_cells $name]]
    set inputs [lmap pin $pins {expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]
    set outputs [lmap pin $pins {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
    puts [format "%s: clock %.3f, launch flops %d at %s, capture flops %d at %s" $name $sram \
        [llength $launch] [spread $launch] [llength $capture] [spread $capture]]
    puts [format "  skew into the SRAM %.3f, out of it %.3f; setup slack into it %s, hold %s; read path setup slack %s" \
        [expr {$sram - $launch_mean}] [expr {$capture_mean - $sram}] \
        [slack -path_delay max -to $inputs] [slack -path_delay min -to $inputs] \
        [slack -path_delay max -through $outputs]]
}
if {!$macros} {
    error "report_sram_clock: no SRAM in $::env(CHECK_STAGE)"
}
