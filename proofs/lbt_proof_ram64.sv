// Box of the 256 x 64 macro's masked pins, compared at its pins

module lbt_proof_ram64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule
