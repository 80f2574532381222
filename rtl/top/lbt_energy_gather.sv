// Energy gather and decisions. The six sub-band energies of a beam arrive
// together; each is scaled by its exponent to a 46-bit value, the six are
// summed to the 49-bit wideband energy, and all seven are compared with the
// beam's thresholds. Four stages: capture, scale, partial sums and sub-band
// compares, wideband sum and compare. The wideband compare is folded into
// one three-input sum so that it does not wait for the wideband sum.
module lbt_energy_gather (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [5:0]   eng_valid,
  input  logic [41:0]  eng_beam,
  input  logic [203:0] eng_mant,
  input  logic [23:0]  eng_exp,

  input  logic [15:0]  scan_slot,
  input  logic [31:0]  thr_sb,
  input  logic [31:0]  thr_wb,

  output logic         capture_valid,
  output logic [6:0]   capture_beam,

  output logic         pkt_valid,
  output logic [6:0]   pkt_beam,
  output logic [15:0]  pkt_slot,
  output logic [6:0]   pkt_decision,
  output logic [23:0]  pkt_exp,
  output logic [48:0]  pkt_wide,
  output logic [203:0] pkt_mant
);

  // Capture
  logic [203:0] mant_0;
  logic [23:0]  exp_0;
  logic [15:0]  packet_slot;

  // Scale
  logic         valid_1;
  logic [6:0]   beam_1;
  logic [203:0] mant_1;
  logic [23:0]  exp_1;
  logic [45:0]  energy_1 [6];
  logic         clk_1;

  // Partial sums and sub-band compares
  logic         valid_2;
  logic [6:0]   beam_2;
  logic [203:0] mant_2;
  logic [23:0]  exp_2;
  logic [47:0]  part_low_2;
  logic [47:0]  part_high_2;
  logic [5:0]   sb_busy_2;
  logic [31:0]  thr_wb_2;
  logic         clk_2;

  logic [47:0]  part_low;
  logic [47:0]  part_high;
  logic [5:0]   sb_busy;

  // Wideband; only the sign of the margin is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [50:0]  wide_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         clk_3;

  // Capture, every cycle; only sub-band 0 gives valid and beam
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= eng_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    capture_beam <= eng_beam[6:0];
    mant_0 <= eng_mant;
    exp_0 <= eng_exp;
  end

  // The scan's slot number is taken with beam 0, long after the previous
  // scan's last beam has left the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_slot <= '0;
    end else if (capture_valid & (capture_beam == '0)) begin
      packet_slot <= scan_slot;
    end
  end

  // Scale
  lbt_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_1)
  );

  always_ff @(posedge clk_1) begin
    beam_1 <= capture_beam;
    mant_1 <= mant_0;
    exp_1 <= exp_0;
    for (int s = 0; s < 6; s++) begin
      energy_1[s] <= {{12{mant_0[34*s+33]}}, mant_0[34*s +: 34]} << exp_0[4*s +: 4];
    end
  end

  // Partial sums and sub-band compares
  always_comb begin
    part_low = {{2{energy_1[0][45]}}, energy_1[0]} + {{2{energy_1[1][45]}}, energy_1[1]} + {{2{energy_1[2][45]}}, energy_1[2]};
    part_high = {{2{energy_1[3][45]}}, energy_1[3]} + {{2{energy_1[4][45]}}, energy_1[4]} + {{2{energy_1[5][45]}}, energy_1[5]};
    for (int s = 0; s < 6; s++) begin
      sb_busy[s] = $signed({energy_1[s][45], energy_1[s]}) > $signed({1'b0, thr_sb, 14'b0});
    end
  end

  lbt_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (clk_2)
  );

  always_ff @(posedge clk_2) begin
    beam_2 <= beam_1;
    mant_2 <= mant_1;
    exp_2 <= exp_1;
    part_low_2 <= part_low;
    part_high_2 <= part_high;
    sb_busy_2 <= sb_busy;
    thr_wb_2 <= thr_wb;
  end

  // Wideband: W > T*2^17 exactly when W + ~(T*2^17) >= 0
  assign wide_margin = {{3{part_low_2[47]}}, part_low_2} + {{3{part_high_2[47]}}, part_high_2} + ~{2'b0, thr_wb_2, 17'b0};

  lbt_clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (clk_3)
  );

  always_ff @(posedge clk_3) begin
    pkt_beam <= beam_2;
    pkt_slot <= packet_slot;
    pkt_mant <= mant_2;
    pkt_exp <= exp_2;
    pkt_wide <= {part_low_2[47], part_low_2} + {part_high_2[47], part_high_2};
    pkt_decision <= {~wide_margin[50], sb_busy_2};
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      pkt_valid <= 1'b0;
    end else begin
      valid_1 <= capture_valid;
      valid_2 <= valid_1;
      pkt_valid <= valid_2;
    end
  end

endmodule
