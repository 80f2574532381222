// One whole partition behind the top's reset front end, with probes for the invariant proofs
// The reset pins are those of lbt_top, synchronized and registered as lbt_top does before they
// reach the partition, so the reset lengths of the interface can be placed at the pins. The
// probes are hierarchical references and leave the partition as it is.

module lbt_invariant_command_partition (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  input  logic         ctl_acc,
  input  logic         ctl_snap,
  input  logic         ctl_scan,
  input  logic         ctl_buf,
  input  logic         ctl_hold,

  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,

  output logic         core_reset_announced,
  output logic         core_reset_applied,
  output logic         ring_clear,
  output logic         complete,
  output logic         capture,
  output logic         take,
  output logic [1:0]   held_op,
  output logic         read_load,
  output logic         held_write,
  output logic         data_read,
  output logic         energy_valid
);

  localparam logic [1:0] LOAD = 2'd1;

  logic core_rst_sync;
  logic core_rst_n_1;
  logic core_rst_n_2;
  logic ring_rst_sync;
  logic ring_rst_n_1;
  logic ring_rst_n_2;

  // Reset front end of lbt_top
  lbt_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n_1 <= ~core_rst_sync;
    core_rst_n_2 <= core_rst_n_1;
  end

  lbt_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_n_1 <= ~ring_rst_sync;
    ring_rst_n_2 <= ring_rst_n_1;
  end

  // Partition in functional mode
  lbt_subband u_subband (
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
    .eng_valid      (energy_valid),
    .eng_beam       (),
    .eng_mant       (),
    .eng_exp        (),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_out_sop   (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  // Probes
  assign core_reset_announced = u_subband.core_rst_announce;
  assign core_reset_applied   = u_subband.rst;
  assign ring_clear           = u_subband.u_ring_node.clear;
  assign complete             =  u_subband.u_ring_node.u_core_side.complete;
  assign capture              =  u_subband.u_ring_node.u_core_side.capture;
  assign take                 =  u_subband.u_ring_node.take;
  assign held_op              =  u_subband.u_ring_node.held_op;
  assign read_load            =  u_subband.u_regs.register_request;
  assign held_write           =  u_subband.u_ring_node.clear || u_subband.u_ring_node.state == LOAD;
  assign data_read            =  u_subband.u_codebook.grant != 4'd0;

endmodule
