# lbt_subband constraints, in ps and fF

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
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Port budgets. Every partition input is launched by a register at the top and every output
# is captured by one there. The longest such net at the top (the sample bus to u_sb2, about
# 320 um of repeated M6) takes about 170 ps after a clock-to-Q of about 50 ps, so 300 ps is
# given to the outside on each side and the partition keeps about 420 ps for its edge registers.
set core_budget 300
set ring_budget 2500
set scan_budget [expr {$shift ? 4000 : $core_budget}]
set ring_scan_budget [expr {$shift ? 4000 : $ring_budget}]

# Samples and slot control, west
set west_inputs [get_ports {smp_data* smp_valid ctl_acc ctl_snap ctl_scan ctl_buf ctl_hold}]
set_input_delay {*}$core_outside -max $core_budget $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs

# Beam energies, east
set east_outputs [get_ports {eng_valid eng_beam* eng_mant* eng_exp*}]
set_output_delay {*}$core_outside -max $core_budget $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Register ring, south
set ring_inputs [get_ports {ring_in_data* ring_in_valid ring_in_sop}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid ring_out_sop}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets, synchronous to their own clocks
set_input_delay {*}$core_outside -max $core_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# Scan chains 0 to 6 on core_clk, 7 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# Scan enable and test mode, constant in both modes and timed only in layout, where they are
# free. Their paths into the ring domain then fall under the core to ring bound below.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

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
