// Projection engine: eight lanes, lane sums and the beam accumulator
// Word k of a beam gives lane l the weight of term 8k+l. The half products of lanes 0-3
// and 4-7 are summed in two groups, and the beam accumulator adds both group sums on every
// word, starting afresh on word 0. The sum after word 7 leaves on the east edge registers.

module lbt_projection (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  // scan start and snapshot buffers
  input  logic           scan_start,
  input  logic           buffer_select,
  input  logic [1023:0]  mantissas_a,
  input  logic [1023:0]  mantissas_b,
  input  logic [3:0]     exponent_a,
  input  logic [3:0]     exponent_b,

  // codebook, access stage
  input  logic           access_valid,
  input  logic [2:0]     access_word,

  // codebook, data stage
  input  logic           data_valid,
  input  logic [6:0]     data_beam,
  input  logic [2:0]     data_word,
  input  logic [95:0]    data,

  // beam energies
  output logic           eng_valid,
  output logic [6:0]     eng_beam,
  output logic [33:0]    eng_mant,
  output logic [3:0]     eng_exp
);

  logic               scan_buffer;
  logic signed [21:0] high_product [8];
  logic signed [21:0] low_product [8];
  logic               product_valid;
  logic [6:0]         product_beam;
  logic [2:0]         product_word;
  logic signed [29:0] group_sum_next [2];
  logic               group_clk;
  logic signed [29:0] group_sum [2];
  logic               group_valid;
  logic [6:0]         group_beam;
  logic [2:0]         group_word;
  logic               beam_clk;
  logic signed [33:0] beam_sum;
  logic signed [33:0] beam_base;
  logic               beam_done;
  logic [6:0]         beam_number;
  logic               result_clk;

  // Buffer under scan
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_buffer <= 1'b0;
    end else if (scan_start) begin
      scan_buffer <= buffer_select;
    end
  end

  // Lanes
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [127:0] terms_a;
    logic [127:0] terms_b;

    for (genvar k = 0; k < 8; k++) begin : g_word
      assign terms_a[16*k +: 16] = mantissas_a[16*(8*k+l) +: 16];
      assign terms_b[16*k +: 16] = mantissas_b[16*(8*k+l) +: 16];
    end

    lbt_proj_lane u_lane (
      .clk          (clk),
      .test_enable  (test_enable),
      .terms_a      (terms_a),
      .terms_b      (terms_b),
      .scan_buffer  (scan_buffer),
      .access_valid (access_valid),
      .access_word  (access_word),
      .data_valid   (data_valid),
      .weight       (data[12*l +: 12]),
      .high_product (high_product[l]),
      .low_product  (low_product[l])
    );
  end

  // Stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      group_valid   <= 1'b0;
      beam_done     <= 1'b0;
      eng_valid     <= 1'b0;
    end else begin
      product_valid <= data_valid;
      group_valid   <= product_valid;
      beam_done     <= group_valid & (group_word == 3'd7);
      eng_valid     <= beam_done;
    end
  end

  always_ff @(posedge clk) begin
    product_beam <= data_beam;
    product_word <= data_word;
    group_beam   <= product_beam;
    group_word   <= product_word;
    beam_number  <= group_beam;
  end

  // Group sums of four lanes
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      group_sum_next[h] = '0;
      for (int i = 0; i < 4; i++) begin
        group_sum_next[h] = group_sum_next[h] + 30'(high_product[4*h+i]) * 64 + 30'(low_product[4*h+i]);
      end
    end
  end

  lbt_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_sum[0] <= group_sum_next[0];
    group_sum[1] <= group_sum_next[1];
  end

  // Beam accumulator
  assign beam_base = (group_word == 3'd0) ? '0 : beam_sum;

  lbt_clock_gate u_beam_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (test_enable),
    .gated_clk   (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    beam_sum <= beam_base + 34'(group_sum[0]) + 34'(group_sum[1]);
  end

  // East edge registers
  lbt_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (beam_done),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    eng_beam <= beam_number;
    eng_mant <= beam_sum;
    eng_exp  <= scan_buffer ? exponent_b : exponent_a;
  end

endmodule
