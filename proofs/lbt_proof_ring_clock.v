// Ring clock of the model-checked proofs, at least CORE_EDGES core edges a ring period
// The model checker steps a global clock, so this module is read as Verilog with its formal
// extensions. The ring clock rises only on request and only after CORE_EDGES rising edges of
// core_clk since its last rise, and may stop for as long as it likes. The constraints give
// ring_clk 6.75 core periods, so every run of the design meets this bound.

module lbt_proof_ring_clock #(
  parameter CORE_EDGES = 4
) (
  input  core_clk,
  input  ring_request,
  output ring_clk
);

  reg       core_last = 1'b0;
  reg       ring_level = 1'b0;
  reg [2:0] core_edges = 3'd0;

  wire core_rise = core_clk & ~core_last;
  wire ring_rise = ~ring_level & ring_request & (core_edges >= CORE_EDGES);

  always @($global_clock) begin
    core_last <= core_clk;
    if (ring_rise) begin
      ring_level <= 1'b1;
      core_edges <= {2'b00, core_rise};
    end else begin
      if (ring_level & ~ring_request) begin
        ring_level <= 1'b0;
      end
      if (core_rise & (core_edges != 3'd7)) begin
        core_edges <= core_edges + 3'd1;
      end
    end
  end

  assign ring_clk = ring_level;

endmodule
