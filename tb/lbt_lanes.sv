// COV_LANES of every partition under lbt_tb, for the bench's runs at each lane count
`timescale 1ns/1ps

module lbt_lanes;
  parameter int LANES = 32;

  defparam lbt_tb.dut.u_sb0.COV_LANES = LANES;
  defparam lbt_tb.dut.u_sb1.COV_LANES = LANES;
  defparam lbt_tb.dut.u_sb2.COV_LANES = LANES;
  defparam lbt_tb.dut.u_sb3.COV_LANES = LANES;
  defparam lbt_tb.dut.u_sb4.COV_LANES = LANES;
  defparam lbt_tb.dut.u_sb5.COV_LANES = LANES;
endmodule
