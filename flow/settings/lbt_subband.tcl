# Sub-band partition settings, by stage

# Synthesis
set design_top lbt_subband
set vt_flavours {LVT SLVT}
set icg_cell ICGx1_ASAP7_75t_R
set slvt_share_max 0.25

# DFFHQx4 has no scan twin, and scan flops only come in by the swap after the floorplan.
set dont_use_cells {*x1p*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
set synth_dont_use {SDF* ICG*}

# Floorplan
# An empty core_size is derived from the netlist at the starting utilization.
set core_utilization 0.63
set core_size {}
set core_aspect 1.10
set core_margin 1.08
set macro_band {fakeram_256x64 MY fakeram7_256x32 R0}
set macro_channel 8.0
set macro_row_halo 1.08
set row_min_width 14.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layers {M4 M5}
set pin_sides(west) {smp_* ctl_*}
set pin_sides(east) {eng_*}
set pin_sides(south) {ring_* core_clk ring_clk core_rst_n ring_rst_n scan_* test_mode}
set signal_layers M2-M5
set clock_layers M4-M5

# Scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_chains {core_clk {0 1 2 3 4 5 6} ring_clk {7}}
set scan_band 1.08

# Power grid
set supply_pin_layer M5
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2

# Placement
set place_density 0.72
set read_register_cells {{u_codebook.data\[*} {u_codebook.bank_select\[*}}
set read_register_size {16.0 16.2}

# Constraints in layout, with scan_en and test_mode free
set sdc_mode flow

# Clock tree and repair
set repair_corners {SS FF}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# The SRAM clock pins are brought this much ahead of the mean register arrival.
set sram_clock_lead 10.0
# The SDC's 8 ps of hold uncertainty, and 15 ps more at the SRAM clock pins
set sram_hold_uncertainty 23.0
set setup_margin 5.0
set hold_margin 5.0

# Fill, with fillers of every Vt, since each must match the implant of the cells beside it
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
