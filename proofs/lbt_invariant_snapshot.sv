// Invariants of one partition's snapshot control under the top's slot controller

module lbt_invariant_snapshot #(
  parameter int RESET_CYCLES = 128,
  parameter bit CLEAR_START  = 1'b1
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n_2,
  input  logic         ring_rst_n_2,

  input  logic         slot_strobe,
  input  logic         run,
  input  logic         pause,
  input  logic [12:0]  window_len,
  input  logic         scan_done,
  input  logic         hold_request,
  input  logic         skip_take,

  input  logic [127:0] smp_data,
  input  logic         smp_valid,

  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in
);

  logic       first          = 1'b1;
  logic       armed          = 1'b0;
  logic [7:0] reset_count    = 8'd0;
  logic       rst_last       = 1'b0;
  logic       snap_in_reset  = 1'b0;
  logic       fresh          = 1'b0;
  logic       converted      = 1'b0;

  logic       rst;
  logic       ctl_snap;
  logic       snap;
  logic       pending;
  logic [7:0] group;
  logic       start;
  logic       lanes_idle;
  logic       lanes_empty;

  lbt_proof_snapshot u_harness (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n_2   (core_rst_n_2),
    .ring_rst_n_2   (ring_rst_n_2),
    .slot_strobe    (slot_strobe),
    .run            (run),
    .pause          (pause),
    .window_len     (window_len),
    .scan_done      (scan_done),
    .hold_request   (hold_request),
    .skip_take      (skip_take),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .eng_valid      (),
    .eng_beam       (),
    .eng_mant       (),
    .eng_exp        (),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_out_sop   (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       ()
  );

  // Probes
  assign rst         = u_harness.u_sb.rst;
  assign ctl_snap    = u_harness.ctl_snap;
  assign snap        = u_harness.u_sb.snap;
  assign pending     = u_harness.u_sb.u_snapshot.pending;
  assign group       = u_harness.u_sb.u_snapshot.group;
  assign start       = u_harness.u_sb.u_snapshot.start;
  assign lanes_idle  = u_harness.u_sb.lanes_idle;
  assign lanes_empty = u_harness.u_sb.lanes_empty;

  // Reset sequencers and reset length
  // Both sequencers start clear, as if the pin had been high before power-up. From any other
  // power-up state they hold only the pin's history after 33 cycles, so this leaves out a few
  // cycles of the power-up reset and no state after the first reset. A reset at the partition's
  // pin is held for at least RESET_CYCLES cycles, and 0 drops that assumption.
  always_ff @(posedge core_clk) begin
    first <= 1'b0;
    armed <= armed | rst;
    if (core_rst_n_2) begin
      reset_count <= 8'd0;
    end else if (reset_count != 8'hff) begin
      reset_count <= reset_count + 8'd1;
    end
  end

  always_comb begin
    if (first && CLEAR_START) begin
      clear_start: assume (!u_harness.core_rst_in && !u_harness.u_sb.core_reset_in
                           && (u_harness.u_core_reset.history == '0) && (u_harness.u_sb.u_core_reset.history == '0)
                           && !u_harness.rst && !rst);
    end
    if ((reset_count != 8'd0) && (reset_count < 8'(RESET_CYCLES))) begin
      reset_length: assume (!core_rst_n_2);
    end
  end

  // History of the partition's reset
  // fresh is set by a reset cycle and cleared by the first start after it.
  always_ff @(posedge core_clk) begin
    rst_last      <= rst;
    snap_in_reset <= rst & ctl_snap;
    fresh         <= rst | (fresh & ~start);
    converted     <= armed & (converted | (start & ~rst));
  end

  // Properties, from the cycle after the first applied reset
  always_comb begin
    same_reset: assert (u_harness.rst == rst);
    if (armed) begin
      start_idle: assert (!((snap | pending) & lanes_idle & (group != 8'd0)));
      snap_reset_held: assert (!snap_in_reset | rst);
      after_reset: assert (!rst_last | (!ctl_snap & !pending & (group == 8'd0) & lanes_empty));
      fresh_idle: assert (!fresh | (group == 8'd0));
    end
  end

  // Witnesses that the properties are not vacuous
  always_comb begin
    if (armed) begin
      conversion: cover (start & ~rst);
      waiting: cover (pending & ~lanes_idle);
      second_conversion: cover (converted & start & ~rst);
      reset_after_close: cover (rst & ctl_snap);
      start_after_reset: cover (fresh & start & ~rst);
    end
  end

endmodule
