// West-edge input registers for the channelizer bus
module lbt_sample_pipe (
  input  logic         clk,
  input  logic [767:0] chz_data,
  input  logic [5:0]   chz_valid,
  input  logic         chz_slot,
  output logic [767:0] smp_data,
  output logic [5:0]   smp_valid,
  output logic         slot_strobe
);

  // No reset: the slot controller and the partitions qualify these
  always_ff @(posedge clk) begin
    smp_data <= chz_data;
    smp_valid <= chz_valid;
    slot_strobe <= chz_slot;
  end

endmodule
