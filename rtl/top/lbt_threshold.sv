// Per-beam thresholds and their select. Each 32-bit register has its own
// clock gate, opened by a write to it or by reset. The select is shared by
// the compare and by register reads: a read takes it in a cycle without a
// beam in the capture stage and is answered one cycle later.
module lbt_threshold (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_sb,
  input  logic        write_wb,
  input  logic [6:0]  write_index,
  input  logic [31:0] write_data,

  input  logic        beam_valid,
  input  logic [6:0]  beam,
  output logic [31:0] thr_sb,
  output logic [31:0] thr_wb,

  input  logic        read_req,
  input  logic        read_wb,
  input  logic [6:0]  read_index,
  output logic        read_ack,
  output logic [31:0] read_data
);

  logic [31:0]  sb_reg [128];
  logic [31:0]  wb_reg [128];
  logic [127:0] sb_clk;
  logic [127:0] wb_clk;
  logic [31:0]  load_value;

  logic         read_take;
  logic [6:0]   select_index;
  logic [127:0] select;
  logic [31:0]  sb_selected;
  logic [31:0]  wb_selected;

  // Registers, reset to all ones
  assign load_value = write_data | {32{rst}};

  for (genvar b = 0; b < 128; b++) begin : g_beam
    lbt_clock_gate u_gate_sb (
      .clk         (clk),
      .enable      (rst | (write_sb & (write_index == 7'(b)))),
      .test_enable (scan_en),
      .gated_clk   (sb_clk[b])
    );

    lbt_clock_gate u_gate_wb (
      .clk         (clk),
      .enable      (rst | (write_wb & (write_index == 7'(b)))),
      .test_enable (scan_en),
      .gated_clk   (wb_clk[b])
    );

    logic [31:0] sb_value;
    logic [31:0] wb_value;

    always_ff @(posedge sb_clk[b]) begin
      sb_value <= load_value;
    end

    always_ff @(posedge wb_clk[b]) begin
      wb_value <= load_value;
    end

    assign sb_reg[b] = sb_value;
    assign wb_reg[b] = wb_value;
  end

  // Select, AND-OR over a one-hot decode
  assign read_take = read_req & ~beam_valid & ~read_ack;
  assign select_index = beam_valid ? beam : read_index;

  always_comb begin
    select = '0;
    select[select_index] = 1'b1;
  end

  always_comb begin
    sb_selected = '0;
    wb_selected = '0;
    for (int b = 0; b < 128; b++) begin
      sb_selected = sb_selected | (sb_reg[b] & {32{select[b]}});
      wb_selected = wb_selected | (wb_reg[b] & {32{select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (beam_valid | read_take) begin
      thr_sb <= sb_selected;
      thr_wb <= wb_selected;
    end
  end

  // Read answer
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= read_take;
    end
  end

  assign read_data = read_wb ? thr_wb : thr_sb;

endmodule
