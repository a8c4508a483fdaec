# voltri_lag top, modes func and shift
# The mode comes from SIGNOFF_MODE. The flow reads the file without it and gets
# func timing with scan_en and test_mode left free.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "voltri_lag.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
    set period 40.0
} else {
    set period 8.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# axil_clk
if {$mode ne "shift"} {
    # The AXI clock gate (a voltri_clock_gate whose instance name holds
    # "axil") passes every other clk pulse, because its enable toggles
    # each cycle. In shift, test_mode holds it open and its registers run
    # on clk itself.
    set axil_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *axil*]
    if {[llength $axil_gate] != 1} {
        error "voltri_lag.sdc: expected one AXI clock gate, found [llength $axil_gate]"
    }
    create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
        [get_pins -of_objects $axil_gate -filter "direction == output"]
    set_clock_uncertainty -setup 0.24 [get_clocks axil_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]
}

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan control
if {$mode eq "func"} {
    # Normal operation: scan_en and test_mode are 0 (interface specification, Scan and test).
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Scan shift: test_mode opens every clock gate and passes the reset
    # ports through the synchronizers, and scan_en selects the chains.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Budget of the ports that match patterns, as a fraction of the period, both ways
proc port_budget {arrival budget patterns {minimum 0}} {
    set data "direction == input && name != clk && name != rst_n && name != rst_axil_n"
    set inputs [get_ports -quiet -filter $data $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs] + [llength $outputs] == 0} {
        error "voltri_lag.sdc: no port matches $patterns"
    }
    if {[llength $inputs]} {
        set_input_delay {*}$arrival -max $budget $inputs
        set_input_delay {*}$arrival -min $minimum $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$arrival -max $budget $outputs
        set_output_delay {*}$arrival -min 0 $outputs
    }
}

# Port budgets
if {$mode eq "shift"} {
    port_budget $core_clock [expr {0.50 * $period}] *
} else {
    port_budget $core_clock [expr {0.45 * $period}] ag*_rx_*
    port_budget $core_clock [expr {0.50 * $period}] cr_*
    port_budget $core_clock [expr {0.50 * $period}] up*
    # In shift the AXI4-Lite registers run on clk through the open gate, and
    # their inputs count from the core registers' mean arrival, which is
    # earlier than theirs. The flow times func alone, so its hold repair
    # takes the inputs that much earlier, at the slow corner, where the gap
    # is widest.
    set axil_minimum 0
    if {$mode eq "flow"} {
        set axil_minimum [expr {min(0.0, [mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow])}]
    }
    port_budget [at_mean_arrival axil_clk] [expr {0.55 * 16.0}] axil_* $axil_minimum
    port_budget $core_clock [expr {0.50 * $period}] {aclk_phase scan_en test_mode scan_in scan_out}
}

# Resets
# The resets' input delay is taken from the clock itself, not from the
# registers' mean arrival. Against a reference pin, the bound below would
# count that pin's clock latency as part of the reset's delay, which
# -ignore_clock_latency does not remove.
set resets [get_ports {rst_n rst_axil_n}]
set_input_delay -clock clk 0 $resets
# rst_n and rst_axil_n are asynchronous (interface specification, Top ports).
# Each reaches a reset synchronizer, and in test mode the flip-flops' reset
# pins, so we bound its delay to half a period and drop its hold check.
set_max_delay [expr {0.50 * $period}] -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
