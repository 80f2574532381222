// Covariance lane: one 8 x 8 multiplier and the accumulators of TERMS terms
// Term t = LANE*TERMS + j is held in accumulator j. Each term takes two products per
// vector, on steps 2j and 2j+1, and both are added straight into the accumulator, so
// every accumulator is written on two steps of a vector and its clock is off otherwise.
// Where the select is off the product is written alone, which starts a new window.

module lbt_cov_lane #(
  parameter int LANE  = 0,
  parameter int TERMS = 2,
  localparam int STEPS     = 2 * TERMS,
  localparam int STEP_BITS = $clog2(STEPS)
) (
  input  logic                 clk,
  input  logic                 test_enable,

  // operand stage
  input  logic [127:0]         sample,
  input  logic [127:0]         held,
  input  logic                 operand_load,
  input  logic [STEP_BITS-1:0] step,

  // accumulate stage
  input  logic [TERMS-1:0]     mac_enable,
  input  logic [TERMS-1:0]     select_next,
  output logic [TERMS*28-1:0]  accumulators
);

  // Port pair of off-diagonal index, in the order (0,1) ... (0,7), (1,2) ... (6,7)
  function automatic logic [5:0] port_pair(input int index);
    logic [5:0] pair;
    int         count;
    pair  = '0;
    count = 0;
    for (int p = 0; p < 8; p++) begin
      for (int q = p + 1; q < 8; q++) begin
        if (count == index) begin
          pair = {3'(p), 3'(q)};
        end
        count++;
      end
    end
    return pair;
  endfunction

  // Operand bytes of the product on one step, {first[3:0], second[3:0], subtract}
  // Byte 2p is I of port p and byte 2p+1 its Q.
  function automatic logic [8:0] step_code(input int s);
    int         term;
    int         half;
    logic [5:0] pair;
    logic [3:0] first;
    logic [3:0] second;
    logic       subtract;
    term     = LANE * TERMS + s / 2;
    half     = s % 2;
    subtract = 1'b0;
    if (term < 8) begin
      first  = 4'(2 * term + half);
      second = first;
    end else if (term < 36) begin
      pair   = port_pair(term - 8);
      first  = {pair[5:3], 1'(half)};
      second = {pair[2:0], 1'(half)};
    end else begin
      pair     = port_pair(term - 36);
      first    = {pair[5:3], 1'(1 - half)};
      second   = {pair[2:0], 1'(half)};
      subtract = half == 1;
    end
    return {first, second, subtract};
  endfunction

  // Lanes of diagonal terms square one operand, and only lanes with an imaginary term
  // need the ninth bit of a negated operand. Returns {squares, negates}.
  function automatic logic [1:0] lane_kind();
    logic [8:0] code;
    logic       squares;
    logic       negates;
    squares = 1'b1;
    negates = 1'b0;
    for (int s = 0; s < STEPS; s++) begin
      code = step_code(s);
      if (code[8:5] != code[4:1]) begin
        squares = 1'b0;
      end
      if (code[0]) begin
        negates = 1'b1;
      end
    end
    return {squares, negates};
  endfunction

  localparam logic [1:0] KIND    = lane_kind();
  localparam bit         SQUARES = KIND[1];
  localparam bit         NEGATES = KIND[0];

  logic signed [7:0]  first_candidate [STEPS];
  logic               operand_clk;
  logic signed [7:0]  first_operand;
  logic signed [8:0]  second_operand;
  logic [TERMS-1:0]   mac_select;
  logic signed [16:0] product;
  logic signed [27:0] accumulator [TERMS];
  logic signed [27:0] selected;
  logic signed [27:0] sum;

  // First operand
  // Step 0 takes the vector from the sample register, later steps from the held copy.
  for (genvar s = 0; s < STEPS; s++) begin : g_first
    localparam logic [8:0] CODE = step_code(s);

    if (s == 0) begin : g_direct
      assign first_candidate[s] = sample[8*CODE[8:5] +: 8];
    end else begin : g_held
      assign first_candidate[s] = held[8*CODE[8:5] +: 8];
    end
  end

  lbt_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    first_operand <= first_candidate[step];
  end

  // Second operand
  // The operand of a subtracted product is negated here, 9 bits wide for -(-128).
  if (SQUARES) begin : g_square
    assign second_operand = 9'(first_operand);
  end else begin : g_second
    logic signed [8:0] second_candidate [STEPS];

    for (genvar s = 0; s < STEPS; s++) begin : g_step
      localparam logic [8:0] CODE = step_code(s);

      logic [7:0] second_byte;

      if (s == 0) begin : g_direct
        assign second_byte = sample[8*CODE[4:1] +: 8];
      end else begin : g_held
        assign second_byte = held[8*CODE[4:1] +: 8];
      end

      if (CODE[0]) begin : g_subtract
        assign second_candidate[s] = -9'($signed(second_byte));
      end else begin : g_add
        assign second_candidate[s] = 9'($signed(second_byte));
      end
    end

    if (NEGATES) begin : g_wide
      always_ff @(posedge operand_clk) begin
        second_operand <= second_candidate[step];
      end
    end else begin : g_narrow
      logic signed [7:0] second_narrow;

      always_ff @(posedge operand_clk) begin
        second_narrow <= second_candidate[step][7:0];
      end

      assign second_operand = 9'(second_narrow);
    end
  end

  // Multiply and accumulate
  always_ff @(posedge clk) begin
    mac_select <= select_next;
  end

  assign product = 17'(first_operand) * 17'(second_operand);

  always_comb begin
    selected = '0;
    for (int j = 0; j < TERMS; j++) begin
      selected = selected | (accumulator[j] & {28{mac_select[j]}});
    end
  end

  assign sum = selected + 28'(product);

  for (genvar j = 0; j < TERMS; j++) begin : g_term
    logic               accumulator_clk;
    logic signed [27:0] value;

    lbt_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (mac_enable[j]),
      .test_enable (test_enable),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      value <= sum;
    end

    assign accumulator[j]           = value;
    assign accumulators[28*j +: 28] = value;
  end

endmodule
