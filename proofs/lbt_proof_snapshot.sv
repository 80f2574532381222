// One partition under the top's slot controller, for the proofs of its edge registers and snapshot
// The top's core reset is built as in lbt_top from the partition's own reset pin, so the slot
// controller and the partition leave reset in the same cycle. The controller's inputs, the
// samples, the ring and the reset pins are left free.

module lbt_proof_snapshot (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n_2,
  input  logic         ring_rst_n_2,

  input  logic         slot_strobe,
  input  logic         run,
  input  logic         pause,
  input  logic [12:0]  window_len,
  input  logic         scan_done,
  input  logic         hold_request,
  input  logic         skip_take,

  input  logic [127:0] smp_data,
  input  logic         smp_valid,

  output logic         eng_valid,
  output logic [6:0]   eng_beam,
  output logic [33:0]  eng_mant,
  output logic [3:0]   eng_exp,

  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic core_rst_in;
  logic core_announce;
  logic rst;
  logic ctl_acc;
  logic ctl_snap;
  logic ctl_scan;
  logic ctl_buf;
  logic ctl_hold;

  // Top's core reset, after its second register to the partitions
  always_ff @(posedge core_clk) begin
    core_rst_in <= ~core_rst_n_2;
  end

  lbt_core_reset u_core_reset (
    .clk          (core_clk),
    .rst_in       (core_rst_in),
    .rst_announce (core_announce),
    .rst_apply    (rst)
  );

  lbt_slot_ctrl u_slot_ctrl (
    .clk           (core_clk),
    .rst           (rst),
    .slot_strobe   (slot_strobe),
    .run           (run),
    .pause         (pause),
    .window_len    (window_len),
    .scan_done     (scan_done),
    .hold_request  (hold_request),
    .ctl_acc       (ctl_acc),
    .ctl_snap      (ctl_snap),
    .ctl_scan      (ctl_scan),
    .ctl_buf       (ctl_buf),
    .ctl_hold      (ctl_hold),
    .slot_count    (),
    .overrun_count (),
    .paused_count  (),
    .status        (),
    .scan_slot     (),
    .skip_valid    (),
    .skip_slot     (),
    .skip_reason   (),
    .skip_take     (skip_take)
  );

  lbt_subband u_sb (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_2),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_2),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .ctl_acc        (ctl_acc),
    .ctl_snap       (ctl_snap),
    .ctl_scan       (ctl_scan),
    .ctl_buf        (ctl_buf),
    .ctl_hold       (ctl_hold),
    .eng_valid      (eng_valid),
    .eng_beam       (eng_beam),
    .eng_mant       (eng_mant),
    .eng_exp        (eng_exp),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
