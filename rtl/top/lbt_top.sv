// Purlin-LBT top level: six sub-band partitions, the ring head, the reset
// synchronizers and the top's own sensing control, decisions and streams
module lbt_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [767:0] chz_data,
  input  logic [5:0]   chz_valid,
  input  logic         chz_slot,

  output logic [127:0] res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  output logic [1:0]   res_tuser,
  input  logic         res_tready,

  input  logic [31:0]  cot_data,
  input  logic         cot_valid,
  output logic         cot_ready,

  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0]  scan_out
);

  localparam int FIFO_DEPTH = 6;
  localparam int ENTRY_WIDTH = 313;

  // Resets
  logic         core_rst_sync;
  logic         core_rst_n_1;
  logic         core_rst_n_2;
  logic         core_rst_in;
  logic         core_announce;
  logic         rst;
  logic         ring_rst_sync;
  logic         ring_rst_n_1;
  logic         ring_rst_n_2;
  logic         ring_rst;

  // Samples and partition control
  logic [767:0] smp_data;
  logic [5:0]   smp_valid;
  logic         slot_strobe;
  logic         ctl_acc;
  logic         ctl_snap;
  logic         ctl_scan;
  logic         ctl_buf;
  logic         ctl_hold;

  // Partition results and ring chain
  logic [5:0]   eng_valid;
  logic [41:0]  eng_beam;
  logic [203:0] eng_mant;
  logic [23:0]  eng_exp;
  logic [31:0]  ring_data [8];
  logic [7:0]   ring_valid;
  logic [7:0]   ring_sop;

  // Register port
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [15:0]  cmd_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [95:0]  cmd_data;
  // verilator lint_on UNUSEDSIGNAL
  logic         cmd_done;
  logic [31:0]  cmd_rdata;
  logic         run;
  logic         pause;
  logic [12:0]  window_len;
  logic [7:0]   backoff;
  logic [3:0]   status;
  logic [15:0]  slot_count;
  logic [15:0]  overrun_count;
  logic [15:0]  paused_count;
  logic         thr_write_sb;
  logic         thr_write_wb;
  logic         thr_read_req;
  logic         thr_read_wb;
  logic         thr_read_ack;
  logic [31:0]  thr_read_data;
  logic         cot_read_req;
  logic         cot_read_pair;
  logic         cot_read_ack;
  logic [31:0]  cot_read_data;

  // Decisions
  logic         capture_valid;
  logic [6:0]   capture_beam;
  logic [15:0]  scan_slot;
  logic [31:0]  thr_sb;
  logic [31:0]  thr_wb;
  logic         pkt_valid;
  logic [6:0]   pkt_beam;
  logic [15:0]  pkt_slot;
  logic [6:0]   pkt_decision;
  logic [23:0]  pkt_exp;
  logic [48:0]  pkt_wide;
  logic [203:0] pkt_mant;

  // Streams
  logic         skip_valid;
  logic [15:0]  skip_slot;
  logic [1:0]   skip_reason;
  logic         skip_take;
  logic         reply_ready;
  logic [57:0]  reply_head;
  logic         reply_take;
  logic         hold_request;
  logic         room_other;
  logic         write_beam;
  logic         write_other;
  logic [ENTRY_WIDTH-1:0] write_data;
  logic         fifo_empty;
  logic [ENTRY_WIDTH-1:0] fifo_head;
  logic         fifo_pop;

  // Core reset: two synchronizer flops, two registers to the partitions, and
  // one more for the top so that it leaves reset with the partitions' edge
  // registers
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

  // Ring reset, the same way in its own domain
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

  // Ring head, hop 0
  assign ring_data[0] = ring_in_data;
  assign ring_valid[0] = ring_in_valid;
  assign ring_sop[0] = ring_in_sop;

  lbt_ring_node #(
    .TOP (1'b1)
  ) u_ring_head (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .core_clk          (core_clk),
    .core_rst_announce (core_announce),
    .core_rst_apply    (rst),
    .ring_in_data      (ring_data[0]),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_sop       (ring_sop[0]),
    .ring_out_data     (ring_data[1]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_sop      (ring_sop[1]),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_addr          (cmd_addr),
    .cmd_data          (cmd_data),
    .cmd_done          (cmd_done),
    .cmd_rdata         (cmd_rdata)
  );

  // Sample pipeline
  lbt_sample_pipe u_sample_pipe (
    .clk         (core_clk),
    .chz_data    (chz_data),
    .chz_valid   (chz_valid),
    .chz_slot    (chz_slot),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .slot_strobe (slot_strobe)
  );

  // Sub-band partitions, in ring order
  lbt_subband u_sb0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_2),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_2),
    .smp_data       (smp_data[127:0]),
    .smp_valid      (smp_valid[0]),
    .ctl_acc        (ctl_acc),
    .ctl_snap       (ctl_snap),
    .ctl_scan       (ctl_scan),
    .ctl_buf        (ctl_buf),
    .ctl_hold       (ctl_hold),
    .eng_valid      (eng_valid[0]),
    .eng_beam       (eng_beam[6:0]),
    .eng_mant       (eng_mant[33:0]),
    .eng_exp        (eng_exp[3:0]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_sop    (ring_sop[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_sop   (ring_sop[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  lbt_subband u_sb1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_2),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_2),
    .smp_data       (smp_data[255:128]),
    .smp_valid      (smp_valid[1]),
    .ctl_acc        (ctl_acc),
    .ctl_snap       (ctl_snap),
    .ctl_scan       (ctl_scan),
    .ctl_buf        (ctl_buf),
    .ctl_hold       (ctl_hold),
    .eng_valid      (eng_valid[1]),
    .eng_beam       (eng_beam[13:7]),
    .eng_mant       (eng_mant[67:34]),
    .eng_exp        (eng_exp[7:4]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_sop    (ring_sop[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_sop   (ring_sop[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  lbt_subband u_sb2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_2),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_2),
    .smp_data       (smp_data[383:256]),
    .smp_valid      (smp_valid[2]),
    .ctl_acc        (ctl_acc),
    .ctl_snap       (ctl_snap),
    .ctl_scan       (ctl_scan),
    .ctl_buf        (ctl_buf),
    .ctl_hold       (ctl_hold),
    .eng_valid      (eng_valid[2]),
    .eng_beam       (eng_beam[20:14]),
    .eng_mant       (eng_mant[101:68]),
    .eng_exp        (eng_exp[11:8]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_sop    (ring_sop[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_sop   (ring_sop[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  lbt_subband u_sb3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_2),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_2),
    .smp_data       (smp_data[511:384]),
    .smp_valid      (smp_valid[3]),
    .ctl_acc        (ctl_acc),
    .ctl_snap       (ctl_snap),
    .ctl_scan       (ctl_scan),
    .ctl_buf        (ctl_buf),
    .ctl_hold       (ctl_hold),
    .eng_valid      (eng_valid[3]),
    .eng_beam       (eng_beam[27:21]),
    .eng_mant       (eng_mant[135:102]),
    .eng_exp        (eng_exp[15:12]),
    .ring_in_data   (ring_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_sop    (ring_sop[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_sop   (ring_sop[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  lbt_subband u_sb4 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_2),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_2),
    .smp_data       (smp_data[639:512]),
    .smp_valid      (smp_valid[4]),
    .ctl_acc        (ctl_acc),
    .ctl_snap       (ctl_snap),
    .ctl_scan       (ctl_scan),
    .ctl_buf        (ctl_buf),
    .ctl_hold       (ctl_hold),
    .eng_valid      (eng_valid[4]),
    .eng_beam       (eng_beam[34:28]),
    .eng_mant       (eng_mant[169:136]),
    .eng_exp        (eng_exp[19:16]),
    .ring_in_data   (ring_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_sop    (ring_sop[5]),
    .ring_out_data  (ring_data[6]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_sop   (ring_sop[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32])
  );

  lbt_subband u_sb5 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_2),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_2),
    .smp_data       (smp_data[767:640]),
    .smp_valid      (smp_valid[5]),
    .ctl_acc        (ctl_acc),
    .ctl_snap       (ctl_snap),
    .ctl_scan       (ctl_scan),
    .ctl_buf        (ctl_buf),
    .ctl_hold       (ctl_hold),
    .eng_valid      (eng_valid[5]),
    .eng_beam       (eng_beam[41:35]),
    .eng_mant       (eng_mant[203:170]),
    .eng_exp        (eng_exp[23:20]),
    .ring_in_data   (ring_data[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_sop    (ring_sop[6]),
    .ring_out_data  (ring_data[7]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_sop   (ring_sop[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[47:40]),
    .scan_out       (scan_out[47:40])
  );

  assign ring_out_data = ring_data[7];
  assign ring_out_valid = ring_valid[7];
  assign ring_out_sop = ring_sop[7];

  // The top's own chains are stitched in the layout
  assign scan_out[63:48] = '0;

  // Registers
  lbt_top_regs u_regs (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data[12:0]),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata),
    .run           (run),
    .pause         (pause),
    .window_len    (window_len),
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

  // Slot controller
  lbt_slot_ctrl u_slot_ctrl (
    .clk           (core_clk),
    .rst           (rst),
    .slot_strobe   (slot_strobe),
    .run           (run),
    .pause         (pause),
    .window_len    (window_len),
    .scan_done     (capture_valid & (capture_beam == 7'd127)),
    .hold_request  (hold_request),
    .ctl_acc       (ctl_acc),
    .ctl_snap      (ctl_snap),
    .ctl_scan      (ctl_scan),
    .ctl_buf       (ctl_buf),
    .ctl_hold      (ctl_hold),
    .slot_count    (slot_count),
    .overrun_count (overrun_count),
    .paused_count  (paused_count),
    .status        (status),
    .scan_slot     (scan_slot),
    .skip_valid    (skip_valid),
    .skip_slot     (skip_slot),
    .skip_reason   (skip_reason),
    .skip_take     (skip_take)
  );

  // Energy gather and decisions
  lbt_threshold u_threshold (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_sb    (thr_write_sb),
    .write_wb    (thr_write_wb),
    .write_index (cmd_addr[6:0]),
    .write_data  (cmd_data[31:0]),
    .beam_valid  (capture_valid),
    .beam        (capture_beam),
    .thr_sb      (thr_sb),
    .thr_wb      (thr_wb),
    .read_req    (thr_read_req),
    .read_wb     (thr_read_wb),
    .read_index  (cmd_addr[6:0]),
    .read_ack    (thr_read_ack),
    .read_data   (thr_read_data)
  );

  lbt_energy_gather u_gather (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .eng_valid     (eng_valid),
    .eng_beam      (eng_beam),
    .eng_mant      (eng_mant),
    .eng_exp       (eng_exp),
    .scan_slot     (scan_slot),
    .thr_sb        (thr_sb),
    .thr_wb        (thr_wb),
    .capture_valid (capture_valid),
    .capture_beam  (capture_beam),
    .pkt_valid     (pkt_valid),
    .pkt_beam      (pkt_beam),
    .pkt_slot      (pkt_slot),
    .pkt_decision  (pkt_decision),
    .pkt_exp       (pkt_exp),
    .pkt_wide      (pkt_wide),
    .pkt_mant      (pkt_mant)
  );

  // COT bookkeeping
  lbt_cot u_cot (
    .clk          (core_clk),
    .rst          (rst),
    .rst_announce (core_announce),
    .scan_en      (scan_en),
    .backoff      (backoff),
    .cot_data     (cot_data),
    .cot_valid    (cot_valid),
    .cot_ready    (cot_ready),
    .update_valid (write_beam),
    .update_beam  (pkt_beam),
    .update_busy  (|pkt_decision),
    .reply_ready  (reply_ready),
    .reply_head   (reply_head),
    .reply_take   (reply_take),
    .read_req     (cot_read_req),
    .read_pair    (cot_read_pair),
    .read_index   (cmd_addr[6:0]),
    .read_ack     (cot_read_ack),
    .read_data    (cot_read_data)
  );

  // Result FIFO and stream
  lbt_result_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (ENTRY_WIDTH)
  ) u_result_fifo (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beam_enter   (capture_valid),
    .write_beam   (write_beam),
    .write_other  (write_other),
    .write_data   (write_data),
    .empty        (fifo_empty),
    .head         (fifo_head),
    .pop          (fifo_pop),
    .hold_request (hold_request),
    .room_other   (room_other)
  );

  lbt_result_stream #(
    .WIDTH (ENTRY_WIDTH)
  ) u_result_stream (
    .clk          (core_clk),
    .rst          (rst),
    .pkt_valid    (pkt_valid),
    .pkt_beam     (pkt_beam),
    .pkt_slot     (pkt_slot),
    .pkt_decision (pkt_decision),
    .pkt_exp      (pkt_exp),
    .pkt_wide     (pkt_wide),
    .pkt_mant     (pkt_mant),
    .skip_valid   (skip_valid),
    .skip_slot    (skip_slot),
    .skip_reason  (skip_reason),
    .skip_take    (skip_take),
    .reply_ready  (reply_ready),
    .reply_head   (reply_head),
    .reply_take   (reply_take),
    .room_other   (room_other),
    .write_beam   (write_beam),
    .write_other  (write_other),
    .write_data   (write_data),
    .empty        (fifo_empty),
    .head         (fifo_head),
    .pop          (fifo_pop),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tlast    (res_tlast),
    .res_tuser    (res_tuser),
    .res_tready   (res_tready)
  );

endmodule
