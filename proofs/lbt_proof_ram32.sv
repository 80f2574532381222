// Box of the 256 x 32 macro's masked pins, compared at its pins

module lbt_proof_ram32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
endmodule
