# lbt_top constraints, in ps and fF

# Mode: func or shift for sign-off, flow for layout (scan_en and test_mode left free)
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} else {
    set mode func
}
set shift [expr {$mode eq "shift"}]

# core_clk
create_clock -name core_clk -period [expr {$shift ? 10000.0 : 740.7}] [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period [expr {$shift ? 10000.0 : 5000.0}] [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test mode pins
if {$mode eq "func"} {
    # Functional mode: scan muxes pass D and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test_mode is held low by the tester interface.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$shift} {
    # Shift mode: scan muxes pass SI and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test_mode is held high for the whole test.
    set_case_analysis 1 [get_ports test_mode]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
set_load 8.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Channelizer, west
set channelizer [get_ports {chz_data* chz_valid* chz_slot}]
set_input_delay {*}$core_outside -max 335 $channelizer
set_input_delay {*}$core_outside -min 0 $channelizer

# Result stream and COT requests, east
set scheduler_inputs [get_ports {res_tready cot_data* cot_valid}]
set scheduler_outputs [get_ports {res_tdata* res_tvalid res_tlast res_tuser* cot_ready}]
set_input_delay {*}$core_outside -max 300 $scheduler_inputs
set_input_delay {*}$core_outside -min 0 $scheduler_inputs
set_output_delay {*}$core_outside -max 300 $scheduler_outputs
set_output_delay {*}$core_outside -min 0 $scheduler_outputs

# Register ring, south
set ring_inputs [get_ports {ring_in_data* ring_in_valid ring_in_sop}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid ring_out_sop}]
set_input_delay {*}$ring_outside -max 2500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan chains: bits 8k to 8k+7 are u_sbk's, with 8k+7 on ring_clk; bits 48 to 62 are the
# top's own on core_clk and bit 63 its ring_clk chain
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 64} {incr bit} {
    if {($bit < 48 && $bit % 8 == 7) || $bit == 63} {
        lappend ring_scan_in "scan_in\[$bit\]"
        lappend ring_scan_out "scan_out\[$bit\]"
    } else {
        lappend core_scan_in "scan_in\[$bit\]"
        lappend core_scan_out "scan_out\[$bit\]"
    }
}
set test_inputs [get_ports {scan_en test_mode}]

if {$mode eq "flow"} {
    # Layout mode: the scan ports, scan_en and test_mode only move during a 100 MHz test, so
    # they are bounded by the shift budget rather than the functional period. This keeps their
    # buffer trees built without letting 15,000 scan-enable loads swamp setup repair.
    set_max_delay 4000 -from [concat [get_ports $core_scan_in] [get_ports $ring_scan_in] $test_inputs]
    # Layout mode: scan outputs likewise, against the shift budget.
    set_max_delay 4000 -to [concat [get_ports $core_scan_out] [get_ports $ring_scan_out]]
} else {
    set scan_budget [expr {$shift ? 4000 : 300}]
    set ring_scan_budget [expr {$shift ? 4000 : 2500}]
    set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
    set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
    set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
    set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
    set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports $ring_scan_in]
    set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
    set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports $ring_scan_out]
    set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_out]

    # Scan enable and test mode: constant under case analysis in both sign-off modes
    set_input_delay {*}$core_outside -max 300 $test_inputs
    set_input_delay {*}$core_outside -min 0 $test_inputs
}

# Resets, asynchronous at the pins
# core_rst_n reaches only the first stage of its two-flop synchronizer. One core period bounds
# the wire, so that the synchronizer sees one clean edge.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous, so it has no hold check; the bound above stays.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n likewise reaches only its ring clock synchronizer, bounded by one ring period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous, so it has no hold check; the bound above stays.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings
# Core to ring: the ack toggle, the read data held behind it and the core reset states cross
# through two-flop synchronizers or are held until a synchronized toggle. One core period
# bounds each, well inside the two ring cycles before the held data are used.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Core to ring: no hold check between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core: the request toggle, the request held behind it and the ring reset state cross
# the same way. One core period bounds each, so the held request has settled by the time the
# toggle has passed both synchronizer stages.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring to core: no hold check between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
