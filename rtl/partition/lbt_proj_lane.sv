// Projection lane: mantissa select and the two halves of the 16 x 12 product

module lbt_proj_lane (
  input  logic               clk,
  input  logic               test_enable,

  // term 8k+lane of each buffer in bits 16k+15:16k
  input  logic [127:0]       terms_a,
  input  logic [127:0]       terms_b,
  input  logic               scan_buffer,

  // access stage
  input  logic               access_valid,
  input  logic [2:0]         access_word,

  // data stage
  input  logic               data_valid,
  input  logic [11:0]        weight,
  output logic signed [21:0] high_product,
  output logic signed [21:0] low_product
);

  logic [127:0]       terms;
  logic               mantissa_clk;
  logic               product_clk;
  logic signed [15:0] mantissa;
  logic signed [21:0] mantissa_wide;
  logic signed [21:0] weight_high;
  logic signed [21:0] weight_low;

  // Mantissa select, registered beside the codebook read data
  assign terms = scan_buffer ? terms_b : terms_a;

  lbt_clock_gate u_mantissa_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (test_enable),
    .gated_clk   (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk) begin
    mantissa <= terms[16*access_word +: 16];
  end

  // Half products
  // The weight is split as 64*w[11:6] + w[5:0], and the halves are added in the lane sums.
  assign mantissa_wide = 22'(mantissa);
  assign weight_high   = 22'($signed(weight[11:6]));
  assign weight_low    = 22'({1'b0, weight[5:0]});

  lbt_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    high_product <= mantissa_wide * weight_high;
    low_product  <= mantissa_wide * weight_low;
  end

endmodule
