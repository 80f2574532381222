// Snapshot harness under the ring clock bound and the reset lengths of the model-checked proofs

module lbt_proof_snapshot_clocked (
  input core_clk,
  input ring_request,
  input core_reset_request,
  input ring_reset_request,
  input slot_strobe,
  input run,
  input pause,
  input [12:0] window_len,
  input scan_done,
  input hold_request,
  input skip_take,
  input [127:0] smp_data,
  input smp_valid,
  output eng_valid,
  output [6:0] eng_beam,
  output [33:0] eng_mant,
  output [3:0] eng_exp,
  input [31:0] ring_in_data,
  input ring_in_valid,
  input ring_in_sop,
  output [31:0] ring_out_data,
  output ring_out_valid,
  output ring_out_sop,
  input scan_en,
  input test_mode,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  wire ring_clk;
  wire core_reset;
  wire ring_reset;
  wire core_rst_n_2 = ~core_reset;
  wire ring_rst_n_2 = ~ring_reset;

  lbt_proof_ring_clock u_ring_clock (
    .core_clk     (core_clk),
    .ring_request (ring_request),
    .ring_clk     (ring_clk)
  );

  lbt_proof_reset_length #(
    .CYCLES (136)
  ) u_core_reset_length (
    .clk     (core_clk),
    .request (core_reset_request),
    .reset   (core_reset)
  );

  lbt_proof_reset_length #(
    .CYCLES (16)
  ) u_ring_reset_length (
    .clk     (ring_clk),
    .request (ring_reset_request),
    .reset   (ring_reset)
  );

  lbt_proof_snapshot u_harness (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n_2   (core_rst_n_2),
    .ring_rst_n_2   (ring_rst_n_2),
    .slot_strobe    (slot_strobe),
    .run            (run),
    .pause          (pause),
    .window_len     (window_len),
    .scan_done      (scan_done),
    .hold_request   (hold_request),
    .skip_take      (skip_take),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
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
