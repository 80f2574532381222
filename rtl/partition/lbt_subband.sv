// Sub-band partition: covariance, snapshot, codebook projection and the ring node
// Every core input is registered at the edge, and the outputs leave from registers. The
// core reset is announced to the ring node at once and applied to the core logic 32
// cycles later.

module lbt_subband #(
  parameter int COV_LANES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // samples and control from the top
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  input  logic         ctl_acc,
  input  logic         ctl_snap,
  input  logic         ctl_scan,
  input  logic         ctl_buf,
  input  logic         ctl_hold,

  // beam energies
  output logic         eng_valid,
  output logic [6:0]   eng_beam,
  output logic [33:0]  eng_mant,
  output logic [3:0]   eng_exp,

  // register ring
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,

  // scan, stitched in the layout
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam logic [1:0] OP_CODEBOOK = 2'd3;

  logic             core_reset_in;
  logic             ring_rst;
  logic             core_rst_announce;
  logic             rst;

  logic [127:0]     sample;
  logic             sample_valid;
  logic             window;
  logic             snap;
  logic             scan_start;
  logic             buffer_select;
  logic             hold;

  logic             cmd_valid;
  logic [1:0]       cmd_op;
  logic [15:0]      cmd_addr;
  logic [95:0]      cmd_data;
  logic             cmd_done;
  logic [31:0]      cmd_rdata;
  logic             codebook_write_done;
  logic             register_done;

  logic             lanes_idle;
  logic             lanes_empty;
  logic [64*28-1:0] accumulators;
  logic [1023:0]    mantissas_a;
  logic [1023:0]    mantissas_b;
  logic [3:0]       exponent_a;
  logic [3:0]       exponent_b;

  logic             access_valid;
  logic [2:0]       access_word;
  logic             data_valid;
  logic [6:0]       data_beam;
  logic [2:0]       data_word;
  logic [95:0]      data;

  // Resets
  always_ff @(posedge core_clk) begin
    core_reset_in <= ~core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_rst_n;
  end

  lbt_core_reset u_core_reset (
    .clk          (core_clk),
    .rst_in       (core_reset_in),
    .rst_announce (core_rst_announce),
    .rst_apply    (rst)
  );

  // Edge registers
  always_ff @(posedge core_clk) begin
    sample <= smp_data;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sample_valid  <= 1'b0;
      window        <= 1'b0;
      snap          <= 1'b0;
      scan_start    <= 1'b0;
      buffer_select <= 1'b0;
      hold          <= 1'b0;
    end else begin
      sample_valid  <= smp_valid;
      window        <= ctl_acc;
      snap          <= ctl_snap;
      scan_start    <= ctl_scan;
      buffer_select <= ctl_buf;
      hold          <= ctl_hold;
    end
  end

  // Ring node and registers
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

  lbt_sb_regs #(
    .COV_LANES (COV_LANES)
  ) u_regs (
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

  // Covariance and snapshot
  lbt_cov_array #(
    .COV_LANES (COV_LANES)
  ) u_cov_array (
    .clk          (core_clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .sample       (sample),
    .sample_valid (sample_valid),
    .window       (window),
    .idle         (lanes_idle),
    .empty        (lanes_empty),
    .accumulators (accumulators)
  );

  lbt_snapshot u_snapshot (
    .clk           (core_clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .snap          (snap),
    .buffer_select (buffer_select),
    .lanes_idle    (lanes_idle),
    .lanes_empty   (lanes_empty),
    .accumulators  (accumulators),
    .mantissas_a   (mantissas_a),
    .mantissas_b   (mantissas_b),
    .exponent_a    (exponent_a),
    .exponent_b    (exponent_b)
  );

  // Codebook and projection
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

  lbt_projection u_projection (
    .clk           (core_clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .scan_start    (scan_start),
    .buffer_select (buffer_select),
    .mantissas_a   (mantissas_a),
    .mantissas_b   (mantissas_b),
    .exponent_a    (exponent_a),
    .exponent_b    (exponent_b),
    .access_valid  (access_valid),
    .access_word   (access_word),
    .data_valid    (data_valid),
    .data_beam     (data_beam),
    .data_word     (data_word),
    .data          (data),
    .eng_valid     (eng_valid),
    .eng_beam      (eng_beam),
    .eng_mant      (eng_mant),
    .eng_exp       (eng_exp)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
