// Reset of the model-checked proofs, held for at least CYCLES rising edges of its clock
// The interface gives each reset a minimum length at the pins (136 core cycles, 16 ring
// cycles), so once asserted the reset stays until CYCLES edges of clk have passed.

module lbt_proof_reset_length #(
  parameter CYCLES = 136
) (
  input  clk,
  input  request,
  output reset
);

  reg       clk_last = 1'b0;
  reg       held = 1'b0;
  reg [7:0] edges = 8'd0;

  wire rise = clk & ~clk_last;

  always @($global_clock) begin
    clk_last <= clk;
    if (!held) begin
      held <= request;
      edges <= 8'd0;
    end else if (rise) begin
      if (edges != CYCLES) begin
        edges <= edges + 8'd1;
      end else if (!request) begin
        held <= 1'b0;
      end
    end
  end

  assign reset = held;

endmodule
