// Covariance array: COV_LANES multiply-accumulate lanes and the 64 accumulators
// A vector is taken when the window is open and the lanes have finished the last one,
// which takes 128/COV_LANES steps, one product per lane and step. Rather than clearing
// the accumulators when the window opens, the first product of the window's first vector
// is written into each accumulator alone, and a window without vectors reads as empty.

module lbt_cov_array #(
  parameter int COV_LANES = 32,
  localparam int TERMS     = 64 / COV_LANES,
  localparam int STEPS     = 2 * TERMS,
  localparam int STEP_BITS = $clog2(STEPS),
  localparam int SLOT_BITS = $clog2(TERMS)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic [127:0]     sample,
  input  logic             sample_valid,
  input  logic             window,
  output logic             idle,
  output logic             empty,
  output logic [64*28-1:0] accumulators
);

  logic                 window_last;
  logic                 window_start;
  logic                 take;
  logic                 vector_first;
  logic                 first_now;
  logic [STEP_BITS-1:0] step_count;
  logic                 stepping;
  logic [STEP_BITS-1:0] step;
  logic                 held_clk;
  logic [127:0]         held;
  logic [TERMS-1:0]     mac_enable;
  logic [TERMS-1:0]     select_next;

  // Window start and vector take
  assign window_start = window & ~window_last;
  assign take         = window & sample_valid & (step_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_last <= 1'b0;
      empty       <= 1'b1;
    end else begin
      window_last <= window;
      empty       <= (empty | window_start) & ~take;
    end
  end

  // First vector of the window
  always_ff @(posedge clk) begin
    if (rst) begin
      vector_first <= 1'b0;
    end else if (take) begin
      vector_first <= empty | window_start;
    end
  end

  assign first_now = take ? (empty | window_start) : vector_first;

  // Step sequence
  // The counter names the next step and wraps to 0 after the last one.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_count <= '0;
    end else if (take) begin
      step_count <= STEP_BITS'(1);
    end else if (stepping) begin
      step_count <= step_count + 1'b1;
    end
  end

  assign stepping = take | (step_count != '0);
  assign step     = take ? '0 : step_count;

  // Held vector for steps 1 and later
  lbt_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= sample;
  end

  // Accumulate stage control
  // One clock enable per accumulator slot, and one select that every lane registers for
  // itself because it drives all 28 bits of the lane's accumulator select. The select is
  // off for the first product of the window.
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_enable <= '0;
    end else begin
      for (int j = 0; j < TERMS; j++) begin
        mac_enable[j] <= stepping & (step[STEP_BITS-1:1] == SLOT_BITS'(j));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < TERMS; j++) begin
      select_next[j] = stepping & (step[STEP_BITS-1:1] == SLOT_BITS'(j)) & ~(first_now & ~step[0]);
    end
  end

  // The accumulators are final one cycle after the last step left the operand stage.
  // A take in the current cycle is not seen, which is safe because the window is closed
  // whenever the snapshot asks.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= ~stepping;
    end
  end

  // Lanes
  for (genvar l = 0; l < COV_LANES; l++) begin : g_lane
    lbt_cov_lane #(
      .LANE  (l),
      .TERMS (TERMS)
    ) u_lane (
      .clk          (clk),
      .test_enable  (test_enable),
      .sample       (sample),
      .held         (held),
      .operand_load (stepping),
      .step         (step),
      .mac_enable   (mac_enable),
      .select_next  (select_next),
      .accumulators (accumulators[28*TERMS*l +: 28*TERMS])
    );
  end

endmodule
