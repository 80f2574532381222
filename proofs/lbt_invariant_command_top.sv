// Ring head of the top level with its register block and the two units that answer remote reads
// The reset front end, the ring head, lbt_top_regs, lbt_threshold and lbt_cot are wired as in
// lbt_top. The inputs from the slot controller, the energy gather, the COT link and the result
// stream are left free. The probes are hierarchical references.

module lbt_invariant_command_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,

  input  logic [3:0]  status,
  input  logic [15:0] slot_count,
  input  logic [15:0] overrun_count,
  input  logic [15:0] paused_count,
  input  logic        capture_valid,
  input  logic [6:0]  capture_beam,
  input  logic [31:0] cot_data,
  input  logic        cot_valid,
  input  logic        update_valid,
  input  logic [6:0]  update_beam,
  input  logic        update_busy,
  input  logic        reply_take,

  output logic        core_reset_announced,
  output logic        core_reset_applied,
  output logic        ring_clear,
  output logic        complete,
  output logic        capture,
  output logic        take,
  output logic [1:0]  held_op,
  output logic        read_load,
  output logic        held_write,
  output logic        data_read
);

  localparam logic [1:0] LOAD = 2'd1;

  logic        core_rst_sync;
  logic        core_rst_n_1;
  logic        core_rst_n_2;
  logic        core_rst_in;
  logic        core_announce;
  logic        rst;
  logic        ring_rst_sync;
  logic        ring_rst_n_1;
  logic        ring_rst_n_2;
  logic        ring_rst;

  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [15:0] cmd_addr;
  logic [95:0] cmd_data;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic [7:0]  backoff;
  logic        thr_write_sb;
  logic        thr_write_wb;
  logic        thr_read_req;
  logic        thr_read_wb;
  logic        thr_read_ack;
  logic [31:0] thr_read_data;
  logic        cot_read_req;
  logic        cot_read_pair;
  logic        cot_read_ack;
  logic [31:0] cot_read_data;

  // Reset front end of lbt_top
  lbt_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n_1 <= ~core_rst_sync;
    core_rst_n_2 <= core_rst_n_1;
    core_rst_in <= ~core_rst_n_2;
  end

  lbt_core_reset u_core_reset (
    .clk          (core_clk),
    .rst_in       (core_rst_in),
    .rst_announce (core_announce),
    .rst_apply    (rst)
  );

  lbt_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_n_1 <= ~ring_rst_sync;
    ring_rst_n_2 <= ring_rst_n_1;
    ring_rst <= ~ring_rst_n_2;
  end

  // Ring head and registers
  lbt_ring_node #(
    .TOP (1'b1)
  ) u_ring_head (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .core_clk          (core_clk),
    .core_rst_announce (core_announce),
    .core_rst_apply    (rst),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_sop       (ring_in_sop),
    .ring_out_data     (),
    .ring_out_valid    (),
    .ring_out_sop      (),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_addr          (cmd_addr),
    .cmd_data          (cmd_data),
    .cmd_done          (cmd_done),
    .cmd_rdata         (cmd_rdata)
  );

  lbt_top_regs u_regs (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data[12:0]),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata),
    .run           (),
    .pause         (),
    .window_len    (),
    .backoff       (backoff),
    .status        (status),
    .slot_count    (slot_count),
    .overrun_count (overrun_count),
    .paused_count  (paused_count),
    .thr_write_sb  (thr_write_sb),
    .thr_write_wb  (thr_write_wb),
    .thr_read_req  (thr_read_req),
    .thr_read_wb   (thr_read_wb),
    .thr_read_ack  (thr_read_ack),
    .thr_read_data (thr_read_data),
    .cot_read_req  (cot_read_req),
    .cot_read_pair (cot_read_pair),
    .cot_read_ack  (cot_read_ack),
    .cot_read_data (cot_read_data)
  );

  // Units behind the remote reads
  lbt_threshold u_threshold (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .write_sb    (thr_write_sb),
    .write_wb    (thr_write_wb),
    .write_index (cmd_addr[6:0]),
    .write_data  (cmd_data[31:0]),
    .beam_valid  (capture_valid),
    .beam        (capture_beam),
    .thr_sb      (),
    .thr_wb      (),
    .read_req    (thr_read_req),
    .read_wb     (thr_read_wb),
    .read_index  (cmd_addr[6:0]),
    .read_ack    (thr_read_ack),
    .read_data   (thr_read_data)
  );

  lbt_cot u_cot (
    .clk          (core_clk),
    .rst          (rst),
    .rst_announce (core_announce),
    .scan_en      (1'b0),
    .backoff      (backoff),
    .cot_data     (cot_data),
    .cot_valid    (cot_valid),
    .cot_ready    (),
    .update_valid (update_valid),
    .update_beam  (update_beam),
    .update_busy  (update_busy),
    .reply_ready  (),
    .reply_head   (),
    .reply_take   (reply_take),
    .read_req     (cot_read_req),
    .read_pair    (cot_read_pair),
    .read_index   (cmd_addr[6:0]),
    .read_ack     (cot_read_ack),
    .read_data    (cot_read_data)
  );

  // Probes
  assign core_reset_announced = core_announce;
  assign core_reset_applied     = rst;
  assign ring_clear             = u_ring_head.clear;
  assign complete               = u_ring_head.u_core_side.complete;
  assign capture                = u_ring_head.u_core_side.capture;
  assign take                   = u_ring_head.take;
  assign held_op                = u_ring_head.held_op;
  assign read_load              = u_regs.start || (thr_read_req && thr_read_ack) || (cot_read_req && cot_read_ack);
  assign held_write             = u_ring_head.clear || u_ring_head.state == LOAD;
  assign data_read              = u_regs.write;

endmodule
