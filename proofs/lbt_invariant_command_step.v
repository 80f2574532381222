// Register map of the invariant proofs: every clock becomes an enable of one global step
// A clock input is high in exactly the steps in which its edge occurs, so a register takes
// its input of the same step, which is the value that it would see just before the edge.
// Falling-edge registers are not mapped, and the proof script then stops.

(* techmap_celltype = "$dff" *)
module lbt_invariant_command_step_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (CLK ? D : Q),
    .Q (Q)
  );
endmodule
