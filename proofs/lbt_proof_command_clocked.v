// Command path harness under the ring clock bound and the reset lengths of the model-checked proofs

module lbt_proof_command_clocked (
  input core_clk,
  input ring_request,
  input core_reset_request,
  input ring_reset_request,
  input scan_start,
  input hold,
  input scan_en,
  input [31:0] ring_in_data,
  input ring_in_valid,
  input ring_in_sop,
  output [31:0] ring_out_data,
  output ring_out_valid,
  output ring_out_sop,
  output access_valid,
  output [2:0] access_word,
  output data_valid,
  output [6:0] data_beam,
  output [2:0] data_word,
  output [95:0] data
);

  wire ring_clk;
  wire core_reset_in;
  wire ring_rst;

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
    .reset   (core_reset_in)
  );

  lbt_proof_reset_length #(
    .CYCLES (16)
  ) u_ring_reset_length (
    .clk     (ring_clk),
    .request (ring_reset_request),
    .reset   (ring_rst)
  );

  lbt_proof_command u_harness (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset_in  (core_reset_in),
    .ring_rst       (ring_rst),
    .scan_start     (scan_start),
    .hold           (hold),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .access_valid   (access_valid),
    .access_word    (access_word),
    .data_valid     (data_valid),
    .data_beam      (data_beam),
    .data_word      (data_word),
    .data           (data)
  );

endmodule
