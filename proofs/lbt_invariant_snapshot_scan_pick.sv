// Both snapshot buffers full in the slot controller, the case in which scan_pick picks the older one

module lbt_invariant_snapshot_scan_pick #(
  parameter bit NARROW       = 1'b1,
  parameter bit GUIDED       = 1'b0,
  parameter int PAUSE_CYCLES = 64,
  parameter int SCAN_CYCLES  = 1024
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n_2,
  input  logic         ring_rst_n_2,

  input  logic         slot_strobe,
  input  logic         run,
  input  logic         pause,
  input  logic [12:0]  window_len,
  input  logic         scan_done,
  input  logic         hold_request,
  input  logic         skip_take,

  input  logic [127:0] smp_data,
  input  logic         smp_valid,

  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in
);

  logic        released    = 1'b0;
  logic        run_last;
  logic        pause_last;
  logic [12:0] window_last;
  logic [6:0]  pause_age   = 7'd0;
  logic [10:0] scan_age    = 11'd0;

  lbt_invariant_snapshot #(
    .RESET_CYCLES (0)
  ) u_invariant (.*);

  // Input history
  always_ff @(posedge core_clk) begin
    released    <= released | (u_invariant.armed & core_rst_n_2);
    run_last    <= run;
    pause_last  <= pause;
    window_last <= window_len;
    if (pause != pause_last) begin
      pause_age <= 7'd0;
    end else if (pause_age != 7'h7f) begin
      pause_age <= pause_age + 7'd1;
    end
    if (u_invariant.u_harness.ctl_scan) begin
      scan_age <= 11'd0;
    end else if (scan_age != 11'h7ff) begin
      scan_age <= scan_age + 11'd1;
    end
  end

  // Inputs as the top's own units give them
  // No core reset after the first, run and the window length set once, pause changed by register
  // writes at most once every PAUSE_CYCLES, and scan_done no earlier than SCAN_CYCLES after the
  // scan's ctl_scan. NARROW = 0 leaves every input free.
  always_comb begin
    if (NARROW) begin
      if (released) begin
        no_reset: assume (core_rst_n_2);
        settings_held: assume ((run == run_last) && (window_len == window_last));
        if (pause != pause_last) begin
          pause_spacing: assume (pause_age >= 7'(PAUSE_CYCLES - 1));
        end
      end
      if (scan_done) begin
        scan_length: assume (scan_age >= 11'(SCAN_CYCLES - 1));
      end
    end

    // A bench's choice within these: windows of 32 cycles, running, and the skip reports held
    if (GUIDED && released) begin
      bench_settings: assume (run && (window_len == 13'd32) && !skip_take);
    end
  end

  // Property, from the cycle after the first applied reset
  always_comb begin
    if (u_invariant.armed) begin
      one_full: assert (!(&u_invariant.u_harness.u_slot_ctrl.is_full));
    end
  end

endmodule
