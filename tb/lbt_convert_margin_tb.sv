// Snapshot conversion against the fixed scan start, over the sixteen phases of the last take
`timescale 1ns/1ps

// The scan starts a fixed time after the snapshot request, whatever COV_LANES is. Each of
// the sixteen windows starts its vectors one cycle later, so the last take falls at every
// phase of the lanes' steps, and every group must be written before the scan first reads it.
module lbt_convert_margin_tb;

  parameter int LANES = 32;

  defparam dut.u_sb0.COV_LANES = LANES;
  defparam dut.u_sb1.COV_LANES = LANES;
  defparam dut.u_sb2.COV_LANES = LANES;
  defparam dut.u_sb3.COV_LANES = LANES;
  defparam dut.u_sb4.COV_LANES = LANES;
  defparam dut.u_sb5.COV_LANES = LANES;

  // A shortened conversion time, only to see the check fail
`ifdef CONVERT_CYCLES
  defparam dut.u_slot_ctrl.CONVERT_CYCLES = `CONVERT_CYCLES;
`endif

  localparam realtime CORE_PERIOD = 0.7407;
  localparam realtime RING_PERIOD = 5.0;
  localparam int WINDOW = 5400;
  localparam int PHASES = 16;

  logic         core_clk = 0;
  logic         ring_clk = 0;
  logic         core_rst_n = 0;
  logic         ring_rst_n = 0;
  logic [767:0] chz_data = '0;
  logic [5:0]   chz_valid = '0;
  logic         chz_slot = 0;
  logic [127:0] res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic [1:0]   res_tuser;
  logic         cot_ready;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [63:0]  scan_out;

  lbt_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .chz_data      (chz_data),
    .chz_valid     (chz_valid),
    .chz_slot      (chz_slot),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tuser     (res_tuser),
    .res_tready    (1'b1),
    .cot_data      (32'd0),
    .cot_valid     (1'b0),
    .cot_ready     (cot_ready),
    .ring_in_data  (32'd0),
    .ring_in_valid (1'b0),
    .ring_in_sop   (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop  (ring_out_sop),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (64'd0),
    .scan_out      (scan_out)
  );

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(CORE_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Probes, read at the falling edge before the rising edge that acts on them
  longint cycle;
  longint write_at [8];
  longint use_at [8];
  longint last_take;
  longint scan_at;
  bit     scanning;

  always @(negedge core_clk) begin
    cycle++;
    for (int g = 0; g < 8; g++) begin
      if (dut.u_sb0.u_snapshot.group[g])
        write_at[g] = cycle;
      if (scanning && use_at[g] < 0 && dut.u_sb0.access_valid && dut.u_sb0.access_word == 3'(g))
        use_at[g] = cycle;
    end
    if (dut.u_sb0.u_cov_array.take)
      last_take = cycle;
    if (dut.u_sb0.scan_start) begin
      scan_at = cycle;
      scanning = 1;
    end
  end

  int unsigned rng_state = 32'h1234_5679;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // One window, its vectors every four cycles from s+1+offset up to s+WINDOW
  task automatic run_window(int offset, output int margin, output longint take, output longint scan);
    longint strobe;
    foreach (write_at[g]) begin
      write_at[g] = -1;
      use_at[g] = -1;
    end
    scanning = 0;
    chz_slot = 1;
    strobe = cycle;
    @(negedge core_clk);
    chz_slot = 0;
    repeat (offset) @(negedge core_clk);
    for (int t = 1 + offset; t <= WINDOW; t += 4) begin
      for (int w = 0; w < 24; w++)
        chz_data[32 * w +: 32] = random32();
      chz_valid = '1;
      @(negedge core_clk);
      chz_valid = '0;
      if (t + 4 <= WINDOW)
        repeat (3) @(negedge core_clk);
    end
    while (!scanning)
      @(negedge core_clk);
    repeat (40) @(negedge core_clk);

    // A group written on the same edge as its first use would be read stale
    margin = 1000;
    foreach (write_at[g])
      if (write_at[g] < 0 || use_at[g] < 0)
        margin = -1000;
      else if (use_at[g] - write_at[g] < margin)
        margin = int'(use_at[g] - write_at[g]);
    take = last_take - strobe;
    scan = scan_at - strobe;

    // The scan of 1,024 words ends before the next strobe
    repeat (1200) @(negedge core_clk);
  endtask

  initial begin
    #(400.0e3);
    $fatal(1, "conversion margin: run did not finish");
  end

  initial begin
    int margin;
    int smallest;
    longint take;
    longint scan;
    longint worst_take;
    repeat (140) @(negedge core_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    repeat (400) @(negedge core_clk);

    smallest = 1000;
    for (int offset = 0; offset < PHASES; offset++) begin
      run_window(offset, margin, take, scan);
      $display("conversion margin: lanes %0d, vectors from s+%0d, last take s+%0d, scan s+%0d, margin %0d cycles",
               LANES, 1 + offset, take, scan, margin);
      if (margin < smallest) begin
        smallest = margin;
        worst_take = take;
      end
    end

    $display("conversion margin: lanes %0d, smallest %0d cycles over %0d phases (last take s+%0d)",
             LANES, smallest, PHASES, worst_take);
    if (smallest >= 1)
      $finish;
    $fatal(1, "conversion margin: a group is read before its write");
  end

endmodule
