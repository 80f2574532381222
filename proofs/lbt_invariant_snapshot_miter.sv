// Snapshot of the snap_no_reset mutant beside the design's own, compared where the buffers read them

module lbt_invariant_snapshot_miter #(
  parameter int RESET_CYCLES = 128,
  parameter bit FUNCTIONAL   = 1'b1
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

  logic       first = 1'b1;
  logic       mutant_snap;
  logic [7:0] slot_groups_differ;
  logic       capture;

  lbt_invariant_snapshot #(
    .RESET_CYCLES (RESET_CYCLES)
  ) u_invariant (.*);

  // Mutant edge register and snapshot
  // The register is the patched line of lbt_subband, without its reset. The snapshot takes the
  // partition's own reset, buffer select, lanes and accumulators, which the mutant leaves alone.
  always_ff @(posedge core_clk) begin
    mutant_snap <= u_invariant.ctl_snap;
  end

  lbt_snapshot u_mutant (
    .clk           (core_clk),
    .rst           (u_invariant.rst),
    .test_enable   (scan_en),
    .snap          (mutant_snap),
    .buffer_select (u_invariant.u_harness.u_sb.buffer_select),
    .lanes_idle    (u_invariant.lanes_idle),
    .lanes_empty   (u_invariant.lanes_empty),
    .accumulators  (u_invariant.u_harness.u_sb.accumulators),
    .mantissas_a   (),
    .mantissas_b   (),
    .exponent_a    (),
    .exponent_b    ()
  );

  // Same start
  always_ff @(posedge core_clk) begin
    first <= 1'b0;
  end

  for (genvar i = 0; i < 8; i++) begin : g_slot
    assign slot_groups_differ[i] = (u_mutant.g_slot[i].slot_group
                                    != u_invariant.u_harness.u_sb.u_snapshot.g_slot[i].slot_group);
  end

  always_comb begin
    if (first) begin
      same_start: assume ((mutant_snap == u_invariant.snap)
                          && (u_mutant.pending == u_invariant.pending)
                          && (u_mutant.target == u_invariant.u_harness.u_sb.u_snapshot.target)
                          && (u_mutant.group == u_invariant.group)
                          && (u_mutant.shift == u_invariant.u_harness.u_sb.u_snapshot.shift)
                          && (u_mutant.exponent == u_invariant.u_harness.u_sb.u_snapshot.exponent)
                          && (slot_groups_differ == '0));
    end
    if (FUNCTIONAL) begin
      functional_mode: assume (!scan_en);
    end
  end

  // Comparison
  // A buffer group captures when its gate is enabled, or in every cycle while test_enable is 1.
  // The shift, the exponent and the slot selects are read only then.
  assign capture = (u_invariant.group != 8'd0) | scan_en;

  always_comb begin
    snapshots_agree: assert ((u_mutant.group == u_invariant.group)
                             && (u_mutant.target == u_invariant.u_harness.u_sb.u_snapshot.target)
                             && (!capture
                                 || ((u_mutant.shift == u_invariant.u_harness.u_sb.u_snapshot.shift)
                                     && (u_mutant.exponent == u_invariant.u_harness.u_sb.u_snapshot.exponent)
                                     && (slot_groups_differ == '0))));
  end

endmodule
