// Port view of the 256 x 64 macro for the equivalence proofs
// The macro reads its address only when enabled and its data only in a write, so these pins are
// masked before they reach the box. Its output comes from the box, the same in both designs.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  lbt_proof_ram64 u_port (
    .clk        (clk),
    .enable     (ce_in),
    .write      (ce_in & we_in),
    .address    (addr_in & {8{ce_in}}),
    .write_data (wd_in & {64{ce_in & we_in}}),
    .read_data  (rd_out)
  );

endmodule
