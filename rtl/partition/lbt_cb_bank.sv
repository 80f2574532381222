// One codebook bank: bits 63:0 and 95:64 side by side behind one clock gate

module lbt_cb_bank (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [95:0] write_data,
  output logic [95:0] read_data
);

  logic bank_clk;

  // The macros draw clock energy on every edge, enabled or not, so the gate
  // opens only for an access of this bank.
  lbt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  lbt_sram_256x64 u_low (
    .clk          (bank_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[63:0]),
    .read_data    (read_data[63:0])
  );

  lbt_sram_256x32 u_high (
    .clk          (bank_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[95:64]),
    .read_data    (read_data[95:64])
  );

endmodule
