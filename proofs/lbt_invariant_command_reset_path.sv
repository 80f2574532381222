// The whole top level, for the proofs of its core reset sequence at the ring heads
// Only the reset pins and the clocks are driven. The probes take the announcement and the
// application of the core reset where the top's ring head and the ring node of u_sb0 see them.

module lbt_invariant_command_reset_path (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  output logic top_announce,
  output logic top_apply,
  output logic partition_announce,
  output logic partition_apply
);

  lbt_top u_top (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .chz_data       ('0),
    .chz_valid      ('0),
    .chz_slot       (1'b0),
    .res_tdata      (),
    .res_tvalid     (),
    .res_tlast      (),
    .res_tuser      (),
    .res_tready     (1'b0),
    .cot_data       ('0),
    .cot_valid      (1'b0),
    .cot_ready      (),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_out_sop   (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Probes
  assign top_announce       = u_top.u_ring_head.core_rst_announce;
  assign top_apply          = u_top.u_ring_head.core_rst_apply;
  assign partition_announce = u_top.u_sb0.u_ring_node.core_rst_announce;
  assign partition_apply    = u_top.u_sb0.u_ring_node.core_rst_apply;

endmodule
