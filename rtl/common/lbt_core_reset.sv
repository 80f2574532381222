// Core reset sequencer: announce at once, apply 32 cycles later

module lbt_core_reset (
  input  logic clk,
  input  logic rst_in,
  output logic rst_announce,
  output logic rst_apply
);

  logic [31:0] history;

  // A shift register rather than a counter, because a counter that is never cleared
  // stays unknown in four-state simulation when rst_in is high from power-up.
  always_ff @(posedge clk) begin
    rst_announce <= rst_in;
    history      <= {history[30:0], rst_in};
    rst_apply    <= rst_in & (&history);
  end

endmodule
