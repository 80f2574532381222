# Top level settings, by stage

# Synthesis
set design_top lbt_top
set rtl_dirs {rtl/common rtl/top}
set vt_flavours {LVT SLVT}
set icg_cell ICGx1_ASAP7_75t_R
set slvt_share_max 0.25
set dont_use_cells {*x1p*_ASAP7* DFFHQx4_* DFFLQx4_* ASYNC_DFF* DFFASRHQN*}
set synth_dont_use {SDF* ICG*}

# Partition views
# The partition is a hardened block. Its LEF and slow-corner Liberty are read with the SRAMs'
# views, so synthesis keeps the six instances and layout sees their outlines and pins.
set partition_cell lbt_subband
set partition_instances {u_sb0 u_sb1 u_sb2 u_sb3 u_sb4 u_sb5}
set partition_abstract build/lbt_subband/abstract
if {[info exists ::env(PARTITION_ABSTRACT)]} {
    set partition_abstract $::env(PARTITION_ABSTRACT)
}
set partition_lef $partition_abstract/$partition_cell.lef
set partition_lib $partition_abstract/${partition_cell}_SS.lib
if {$partition_lef ni $kit(macro_lefs)} {
    lappend kit(macro_lefs) $partition_lef
    lappend kit(macro_libs) $partition_lib
}

# Floorplan
set west_strip 10.0
set partition_channel 12.0
set edge_margin 5.0
set east_share_min 0.15
set keepout_share {0.15 0.30}
set core_margin 1.08
set partition_halo 1.08
# Partition origins on the M4 and M5 pitch
set partition_grid 0.048
# Rows are kept down to 4 um, so that the channels between partitions hold repeaters; each
# piece gets a tap at both ends.
set row_min_width 4.0
# An edge margin keeps its rows only if they are deep enough for the M8 straps of both supplies.
set row_band_min 6.48
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
# M1 carries the cells' pins and is left to them: routed on, it left corner-spacing faults in the
# west strip and opens at cell pins after an ECO.
set signal_layers M2-M7
set clock_layers M4-M7
set keepout_blocked_layers {M1 M2 M3 M4 M5}

# Pins, by edge; a span is a share of the edge from its south or west end
set pin_groups(west) {chz_*}
set pin_layers(west) {M4 M6}
set pin_groups(east) {res_* cot_*}
set pin_layers(east) {M4 M6}
set pin_span(east) {0.0 0.70}
set pin_groups(south) {ring_* core_clk ring_clk core_rst_n ring_rst_n scan_* test_mode}
set pin_layers(south) {M5 M7}
set pin_span(south) {0.30 0.70}

# Power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2
# With an M8 strap of each supply every 5.4 um, any band of rows deeper than 5.95 um (a channel
# holds 9.8 um) is crossed by both. The M9 straps of each supply stand on its bumps, at the
# bump pitch.
# The stacks from M5 take the M8 strap's width on M6, where the deck allows at most 0.64 um
# across a wire (M6.W.2), so the M8 straps stay narrower than that.
set mesh_width(M8) 0.544
set mesh_pitch(M8) 5.4
set mesh_width(M9) 1.6
set mesh_pitch(M9) 40.0
set mesh_offset 10.0
# Via cut pitches of the stacks to M8 and of the M8 to M9 vias
set stack_cut_pitch 0.078
set mesh_cut_pitch 0.114
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}
# Bump pads on the M9 straps, and the slow corner's supply
set bump_size 16.0
set supply_volts 0.63

# Scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_chains {core_clk {48 49 50 51 52 53 54 55 56 57 58 59 60 61 62} ring_clk {63}}
set scan_band 1.08

# Placement
set west_strip_members u_sample_pipe.*
set place_density 0.60
set sdc_mode flow

# Clock tree and repair
set repair_corners {SS FF}
# The trunks cross the partitions on M6 and M7, and branch in the channels on M4 and M5.
set clock_wire_layers {M6 M5}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set setup_margin 5.0
set hold_margin 5.0
# Port registers are reported against 5% of the period from the mean register arrival. The
# test inputs, held by case analysis in sign-off, and the asynchronous resets have no port budget.
set port_skew_share 0.05
set port_budget_free {scan_en test_mode core_rst_n ring_rst_n}
# The tree brings port registers within this of the mean, which leaves room for the difference
# between the estimated clock wires and the routed, extracted ones.
set port_skew_target 20.0
# The west strip's own tree: 16 leaves of about 48 registers, a trunk buffer every 45 um
set strip_tree_leaves 16
set strip_tree_buffer BUFx12f_ASAP7_75t_L
set strip_trunk_buffer BUFx16f_ASAP7_75t_L
set strip_trunk_step 45.0
set strip_delay_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# Routed and extracted, the strip came 16 to 21 ps later against the mean than the placement's
# estimate had it (-3.8 and +7.9 ps at the slow and fast corners at the tree, +17.3 and +23.8
# after routing), since the general tree's longer wires come out faster than estimated. The
# trunk therefore aims the strip this much early.
set strip_offset_target -12.0

# Global route
set route_adjustments {}
# Ends that meet hold after the tree are left alone on the global routes: a margin just under
# zero keeps the repair from padding them (6,153 buffers at a margin of 0, 875 at -0.5).
set route_hold_margin -0.5
# The partitions' own layers are closed to the top over the partitions, short of their edges by
# this much, so that their pins (0.084 um deep) are still reached from outside; the same depth of
# M6 is closed along their south edges.
set partition_layers {M1 M2 M3 M4 M5}
set partition_route_inset 0.2

# ECO on the routed top
# Only ends that miss are repaired: a margin of 1 ps padded 2,263 ends that met.
set eco_rounds 3
set eco_hold_margin -0.01
# Cells within this many um of a violation that rerouting leaves are padded by this many sites.
set eco_cell_shift 4
set eco_cell_margin 0.1
set port_buffer BUFx2_ASAP7_75t_L
set long_port_buffer BUFx8_ASAP7_75t_L
# The SDC's 8 ps of hold uncertainty, and 10 ps more at the first flop of each top scan chain,
# 8 ps more at every other top register, and 18 ps more at the west strip's registers. Sign-off's
# extraction puts the strip's leaves 10 ps later at the fast corner than this flow's does, and a
# two-corner session reads the port budgets from the slow corner's reference register, so the
# channelizer inputs missed hold by 4.6 ps in sign-off (chz_data[256]) with 6 ps more here. The
# same 18 ps on every register behind an input cost the COT inputs 12 ps of setup.
set scan_head_hold_uncertainty 18.0
set port_hold_uncertainty 14.0
set strip_hold_uncertainty 26.0
set register_hold_uncertainty 16.0
# Setup is repaired to this margin: sign-off read the worst setup 1.4 ps below this session
# (cot_valid to u_cot.request[8]), and the specification's closure asks for 20 ps in hand.
set eco_setup_margin 22.0
set eco_chain_slack 50.0

# Fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
