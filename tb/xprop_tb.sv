// Four-state reset check: no control output is unknown once both resets have been released
`timescale 1ns/1ps

// Clocks, resets and the check, shared by both levels. The resets are held for exactly
// their minimum lengths at the pins (Purlin-LBT interface, Clocks and resets).
module xprop_driver #(
  parameter int CORE_RESET_CYCLES = 136,
  parameter int RING_RESET_CYCLES = 16,
  parameter int CHECK_CYCLES = 400,
  parameter int CORE_OUTPUTS = 1,
  parameter int RING_OUTPUTS = 2,
  parameter string CORE_NAMES = "",
  parameter string RING_NAMES = ""
) (
  output logic                    core_clk,
  output logic                    ring_clk,
  output logic                    core_rst_n,
  output logic                    ring_rst_n,
  input  logic [CORE_OUTPUTS-1:0] core_outputs,
  input  logic [RING_OUTPUTS-1:0] ring_outputs
);

  localparam realtime CORE_PERIOD = 0.7407;
  localparam realtime RING_PERIOD = 5.0;

  // The ring clock starts a third of a core cycle late, so that no edges of the two
  // asynchronous clocks coincide in the run.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(CORE_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Resets
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // Outputs are read at the falling edge of their own clock, from the first rising edge
  // after both resets are released. The first unknown value of each domain is reported.
  int core_checked = 0;
  int ring_checked = 0;
  int core_unknown = 0;
  int ring_unknown = 0;

  always @(negedge core_clk) begin
    if (core_released && ring_released && core_checked < CHECK_CYCLES) begin
      core_checked++;
      if ($isunknown(core_outputs)) begin
        if (core_unknown == 0) begin
          $error("core cycle %0d after release: %s = %b", core_checked, CORE_NAMES, core_outputs);
        end
        core_unknown++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (core_released && ring_released && ring_checked < CHECK_CYCLES) begin
      ring_checked++;
      if ($isunknown(ring_outputs)) begin
        if (ring_unknown == 0) begin
          $error("ring cycle %0d after release: %s = %b", ring_checked, RING_NAMES, ring_outputs);
        end
        ring_unknown++;
      end
    end
  end

  // A run that stops short of its cycles fails rather than hanging.
  initial begin
    #(2 * (CORE_RESET_CYCLES + CHECK_CYCLES) * CORE_PERIOD + 2 * (RING_RESET_CYCLES + CHECK_CYCLES) * RING_PERIOD);
    $fatal(1, "four-state: timed out with %0d core and %0d ring cycles checked", core_checked, ring_checked);
  end

  initial begin
    wait (core_checked == CHECK_CYCLES && ring_checked == CHECK_CYCLES);
    $display("four-state: %0d of %0d core cycles and %0d of %0d ring cycles with an unknown control output",
             core_unknown, core_checked, ring_unknown, ring_checked);
    if (core_unknown == 0 && ring_unknown == 0) begin
      $display("four-state: 1 passed, 0 failed");
    end else begin
      $error("four-state: control outputs unknown after reset");
      $display("four-state: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule

// Top level, idle: no samples, strobes, requests or ring words, and the stream sink ready
module xprop_top_tb;

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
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
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .chz_data       ('0),
    .chz_valid      ('0),
    .chz_slot       (1'b0),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tuser      (res_tuser),
    .res_tready     (1'b1),
    .cot_data       ('0),
    .cot_valid      (1'b0),
    .cot_ready      (cot_ready),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  xprop_driver #(
    .CORE_OUTPUTS (5),
    .RING_OUTPUTS (2),
    .CORE_NAMES   ("{res_tvalid, res_tlast, res_tuser, cot_ready}"),
    .RING_NAMES   ("{ring_out_valid, ring_out_sop}")
  ) driver (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .core_outputs ({res_tvalid, res_tlast, res_tuser, cot_ready}),
    .ring_outputs ({ring_out_valid, ring_out_sop})
  );

endmodule

// Partition, idle: no samples, no window, scan or hold, and no ring words
module xprop_subband_tb;

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         eng_valid;
  logic [6:0]   eng_beam;
  logic [33:0]  eng_mant;
  logic [3:0]   eng_exp;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [7:0]   scan_out;

  lbt_subband dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_data       ('0),
    .smp_valid      (1'b0),
    .ctl_acc        (1'b0),
    .ctl_snap       (1'b0),
    .ctl_scan       (1'b0),
    .ctl_buf        (1'b0),
    .ctl_hold       (1'b0),
    .eng_valid      (eng_valid),
    .eng_beam       (eng_beam),
    .eng_mant       (eng_mant),
    .eng_exp        (eng_exp),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  xprop_driver #(
    .CORE_OUTPUTS (1),
    .RING_OUTPUTS (2),
    .CORE_NAMES   ("eng_valid"),
    .RING_NAMES   ("{ring_out_valid, ring_out_sop}")
  ) driver (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .core_outputs (eng_valid),
    .ring_outputs ({ring_out_valid, ring_out_sop})
  );

endmodule
