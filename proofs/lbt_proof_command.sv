// Command path of one partition for the proofs of the ring node's core half
// The ring node, the partition registers and the codebook's write grant are the design's own,
// wired as in lbt_subband. The registered reset pins and the scan controls are left free.

module lbt_proof_command (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_reset_in,
  input  logic        ring_rst,

  input  logic        scan_start,
  input  logic        hold,
  input  logic        scan_en,

  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,

  output logic        access_valid,
  output logic [2:0]  access_word,
  output logic        data_valid,
  output logic [6:0]  data_beam,
  output logic [2:0]  data_word,
  output logic [95:0] data
);

  localparam logic [1:0] OP_CODEBOOK = 2'd3;

  logic        core_rst_announce;
  logic        rst;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [15:0] cmd_addr;
  logic [95:0] cmd_data;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic        codebook_write_done;
  logic        register_done;

  lbt_core_reset u_core_reset (
    .clk          (core_clk),
    .rst_in       (core_reset_in),
    .rst_announce (core_rst_announce),
    .rst_apply    (rst)
  );

  lbt_ring_node #(
    .TOP (1'b0)
  ) u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .core_clk          (core_clk),
    .core_rst_announce (core_rst_announce),
    .core_rst_apply    (rst),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_sop       (ring_in_sop),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_sop      (ring_out_sop),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_addr          (cmd_addr),
    .cmd_data          (cmd_data),
    .cmd_done          (cmd_done),
    .cmd_rdata         (cmd_rdata)
  );

  lbt_sb_regs u_regs (
    .clk                 (core_clk),
    .rst                 (rst),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_addr            (cmd_addr),
    .codebook_write_done (codebook_write_done),
    .register_done       (register_done),
    .cmd_rdata           (cmd_rdata)
  );

  assign cmd_done = codebook_write_done | register_done;

  lbt_codebook u_codebook (
    .clk           (core_clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .scan_start    (scan_start),
    .hold          (hold),
    .write_request (cmd_valid & (cmd_op == OP_CODEBOOK)),
    .write_address (cmd_addr[9:0]),
    .write_data    (cmd_data),
    .write_done    (codebook_write_done),
    .access_valid  (access_valid),
    .access_word   (access_word),
    .data_valid    (data_valid),
    .data_beam     (data_beam),
    .data_word     (data_word),
    .data          (data)
  );

endmodule
