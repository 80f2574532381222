// Snapshot: block floating-point conversion of the accumulators into buffer A or B
// After ctl_snap we wait for the covariance lanes to drain, find the exponent over all 64
// accumulators in one cycle, and then write eight mantissas a cycle, group g holding terms
// 8g to 8g+7. Every group of every buffer has its own clock gate, open for its one write.

module lbt_snapshot (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             snap,
  input  logic             buffer_select,
  input  logic             lanes_idle,
  input  logic             lanes_empty,
  input  logic [64*28-1:0] accumulators,
  output logic [1023:0]    mantissas_a,
  output logic [1023:0]    mantissas_b,
  output logic [3:0]       exponent_a,
  output logic [3:0]       exponent_b
);

  logic         pending;
  logic         target;
  logic         start;
  logic [7:0]   group;
  logic [7:0]   group_next;
  logic [11:0]  spread;
  logic [12:0]  fits;
  logic [12:0]  shift_next;
  logic [3:0]   exponent_next;
  logic [12:0]  shift;
  logic [3:0]   exponent;
  logic [127:0] converted_group;

  // Conversion control
  // The group register is one-hot and empty when no conversion runs.
  assign start      = (snap | pending) & lanes_idle & (group == '0);
  assign group_next = {group[6:0], start};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      target  <= 1'b0;
      group   <= '0;
    end else begin
      if (snap) begin
        target <= buffer_select;
      end
      pending <= (snap | pending) & ~start;
      group   <= group_next;
    end
  end

  // Exponent
  // Bits 26:15 of each accumulator that differ from its sign bit set the width it needs.
  // A mantissa fits 16 bits after a shift by e exactly when no such bit lies at 15+e or above.
  // A window without vectors converts to zeros with exponent 0, whatever the accumulators hold.
  always_comb begin
    spread = '0;
    for (int t = 0; t < 64; t++) begin
      spread = spread | (accumulators[28*t+15 +: 12] ^ {12{accumulators[28*t+27]}});
    end
    spread = spread & {12{~lanes_empty}};
  end

  for (genvar e = 0; e < 12; e++) begin : g_fits
    assign fits[e] = spread[11:e] == '0;
  end

  assign fits[12] = 1'b1;

  always_comb begin
    shift_next    = fits & ~{fits[11:0], 1'b0};
    exponent_next = '0;
    for (int e = 0; e < 13; e++) begin
      if (shift_next[e]) begin
        exponent_next = 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shift    <= shift_next;
      exponent <= exponent_next;
    end
  end

  // Group select and shift, one slot per term of the group
  // Every slot keeps its own copy of the group select, which drives 28 bits of the slot.
  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic [7:0]  slot_group;
    logic [27:0] selected;
    logic [15:0] converted;

    always_ff @(posedge clk) begin
      slot_group <= group_next & {8{~lanes_empty}};
    end

    always_comb begin
      selected  = '0;
      converted = '0;
      for (int g = 0; g < 8; g++) begin
        selected = selected | (accumulators[28*(8*g+i) +: 28] & {28{slot_group[g]}});
      end
      for (int e = 0; e < 13; e++) begin
        converted = converted | (selected[e +: 16] & {16{shift[e]}});
      end
    end

    assign converted_group[16*i +: 16] = converted;
  end

  // Buffers
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic         clk_a;
    logic         clk_b;
    logic [127:0] group_a;
    logic [127:0] group_b;

    lbt_clock_gate u_gate_a (
      .clk         (clk),
      .enable      (group[g] & ~target),
      .test_enable (test_enable),
      .gated_clk   (clk_a)
    );

    lbt_clock_gate u_gate_b (
      .clk         (clk),
      .enable      (group[g] & target),
      .test_enable (test_enable),
      .gated_clk   (clk_b)
    );

    always_ff @(posedge clk_a) begin
      group_a <= converted_group;
    end

    always_ff @(posedge clk_b) begin
      group_b <= converted_group;
    end

    assign mantissas_a[128*g +: 128] = group_a;
    assign mantissas_b[128*g +: 128] = group_b;

    // The exponent goes with group 0.
    if (g == 0) begin : g_exponent
      always_ff @(posedge clk_a) begin
        exponent_a <= exponent;
      end

      always_ff @(posedge clk_b) begin
        exponent_b <= exponent;
      end
    end
  end

endmodule
