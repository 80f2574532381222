// Codebook memory map, read back from the macro models after the acceptance load
`timescale 1ns/1ps

module lbt_memmap_tb;
  import lbt_tb_pkg::*;

  localparam int BANKS = 4;
  localparam int MACRO_WORDS = 256;
  localparam realtime CORE_PERIOD = 0.7407;
  localparam realtime RING_PERIOD = 5.0;

  string cases = "tests/cases";
  int    seed = 1;
  int    full_subband;
  bit    swap_bank_bits;
  int    errors;

  // Pins
  logic         core_clk = 0;
  logic         ring_clk = 0;
  logic         core_rst_n = 0;
  logic         ring_rst_n = 0;
  logic [127:0] res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic [1:0]   res_tuser;
  logic         cot_ready;
  logic [31:0]  ring_in_data;
  logic         ring_in_valid;
  logic         ring_in_sop;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [63:0]  scan_out;

  lbt_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .chz_data      (768'd0),
    .chz_valid     (6'd0),
    .chz_slot      (1'b0),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tuser     (res_tuser),
    .res_tready    (1'b1),
    .cot_data      (32'd0),
    .cot_valid     (1'b0),
    .cot_ready     (cot_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_sop   (ring_in_sop),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop  (ring_out_sop),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (64'd0),
    .scan_out      (scan_out)
  );

  lbt_ring_host u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_sop   (ring_in_sop),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop  (ring_out_sop)
  );

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %t: %s", $realtime, text);
  endfunction

  // Clocks
  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(CORE_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Codebook files
  logic [95:0] cb_file [SUBBANDS][CB_ADDRESSES];
  logic [96:0] file_lines [CB_ADDRESSES];

  function automatic void load_codebooks();
    string name;
    for (int s = 0; s < SUBBANDS; s++) begin
      name = $sformatf("%s/cb_v0_s%0d.hex", cases, s);
      foreach (file_lines[a])
        file_lines[a] = {1'b1, 96'd0};
      $readmemh(name, file_lines);
      foreach (file_lines[a]) begin
        if (file_lines[a][96] !== 1'b0)
          error($sformatf("%s: line %0d missing", name, a));
        cb_file[s][a] = file_lines[a][95:0];
      end
    end
  endfunction

  // Address map under test
  function automatic int map_bank(int address);
    return swap_bank_bits ? (address >> 6) % 4 : address >> 8;
  endfunction

  function automatic int map_word(int address);
    return swap_bank_bits ? ((address >> 8) << 6) | (address % 64) : address % 256;
  endfunction

  // Ring load, spread over eight requests in flight
  int load_queue [$];

  task automatic cb_write(int subband, int address);
    logic [3:0][31:0] words;
    logic [31:0] header;
    logic [31:0] value;
    bit lost;
    longint entry_cycle;
    longint exit_cycle;
    realtime entry_time;
    longint start_edge;
    words[0] = ring_header(OP_CB_WRITE, 3'(subband + 1), 16'(address));
    words[1] = cb_file[subband][address][31:0];
    words[2] = cb_file[subband][address][63:32];
    words[3] = cb_file[subband][address][95:64];
    for (int tries = 0; tries < 4000; tries++) begin
      u_ring.transact(words, 3, 0, header, value, lost, entry_cycle, exit_cycle, entry_time, start_edge);
      if (!lost && header[23:22] == OUTCOME_ACCEPTED)
        return;
      if (!lost && header[23:22] == OUTCOME_ERROR) begin
        error($sformatf("codebook write to sub-band %0d address %h: error outcome", subband, address));
        return;
      end
    end
    error($sformatf("codebook write to sub-band %0d address %h never accepted", subband, address));
  endtask

  task automatic worker();
    int item;
    while (load_queue.size() > 0) begin
      item = load_queue.pop_front();
      cb_write(item / CB_ADDRESSES, item % CB_ADDRESSES);
    end
  endtask

  // What each macro word should hold
  bit          loaded [SUBBANDS][CB_ADDRESSES];
  logic [95:0] expected [SUBBANDS][BANKS][MACRO_WORDS];
  bit          expected_known [SUBBANDS][BANKS][MACRO_WORDS];

  function automatic void queue_load();
    for (int s = 0; s < SUBBANDS; s++)
      for (int b = 0; b < BEAMS; b++) begin
        bit listed;
        listed = s == full_subband;
        foreach (BOUNDARY_BEAMS[i])
          listed |= b == BOUNDARY_BEAMS[i];
        if (listed)
          for (int k = 0; k < WORDS; k++)
            loaded[s][8 * b + k] = 1;
      end

    // Partitions interleaved, so that every node has work in flight
    for (int a = 0; a < CB_ADDRESSES; a++)
      for (int s = 0; s < SUBBANDS; s++)
        if (loaded[s][a])
          load_queue.push_back(s * CB_ADDRESSES + a);

    for (int s = 0; s < SUBBANDS; s++)
      for (int a = 0; a < CB_ADDRESSES; a++)
        if (loaded[s][a]) begin
          if (expected_known[s][map_bank(a)][map_word(a)])
            error($sformatf("the map puts two addresses at bank %0d word %0d", map_bank(a), map_word(a)));
          expected[s][map_bank(a)][map_word(a)] = cb_file[s][a];
          expected_known[s][map_bank(a)][map_word(a)] = 1;
        end
  endfunction

  // Macro contents, by partition, bank and macro word, read from the models
  logic [63:0] low_image [SUBBANDS][BANKS][MACRO_WORDS];
  logic [31:0] high_image [SUBBANDS][BANKS][MACRO_WORDS];
  event take_image;

  for (genvar b = 0; b < BANKS; b++) begin : g_image
    always @(take_image) begin
      for (int w = 0; w < MACRO_WORDS; w++) begin
        low_image[0][b][w]  = dut.u_sb0.u_codebook.g_bank[b].u_bank.u_low.u_macro.memory[w];
        high_image[0][b][w] = dut.u_sb0.u_codebook.g_bank[b].u_bank.u_high.u_macro.memory[w];
        low_image[1][b][w]  = dut.u_sb1.u_codebook.g_bank[b].u_bank.u_low.u_macro.memory[w];
        high_image[1][b][w] = dut.u_sb1.u_codebook.g_bank[b].u_bank.u_high.u_macro.memory[w];
        low_image[2][b][w]  = dut.u_sb2.u_codebook.g_bank[b].u_bank.u_low.u_macro.memory[w];
        high_image[2][b][w] = dut.u_sb2.u_codebook.g_bank[b].u_bank.u_high.u_macro.memory[w];
        low_image[3][b][w]  = dut.u_sb3.u_codebook.g_bank[b].u_bank.u_low.u_macro.memory[w];
        high_image[3][b][w] = dut.u_sb3.u_codebook.g_bank[b].u_bank.u_high.u_macro.memory[w];
        low_image[4][b][w]  = dut.u_sb4.u_codebook.g_bank[b].u_bank.u_low.u_macro.memory[w];
        high_image[4][b][w] = dut.u_sb4.u_codebook.g_bank[b].u_bank.u_high.u_macro.memory[w];
        low_image[5][b][w]  = dut.u_sb5.u_codebook.g_bank[b].u_bank.u_low.u_macro.memory[w];
        high_image[5][b][w] = dut.u_sb5.u_codebook.g_bank[b].u_bank.u_high.u_macro.memory[w];
      end
    end
  end

  // Compare every macro word. The models start unknown, so a word outside the load
  // must still read X, which shows a write that landed at the wrong place.
  int checked;
  int mismatches;
  int untouched;
  int stray;

  function automatic void compare();
    for (int s = 0; s < SUBBANDS; s++)
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < MACRO_WORDS; w++) begin
          if (expected_known[s][b][w]) begin
            checked++;
            if (low_image[s][b][w] !== expected[s][b][w][63:0]
                || high_image[s][b][w] !== expected[s][b][w][95:64]) begin
              mismatches++;
              error($sformatf("u_sb%0d bank %0d word %0d holds %h %h, expected %h %h", s, b, w,
                              high_image[s][b][w], low_image[s][b][w],
                              expected[s][b][w][95:64], expected[s][b][w][63:0]));
            end
          end else begin
            untouched++;
            if (low_image[s][b][w] !== 64'bx || high_image[s][b][w] !== 32'bx) begin
              stray++;
              error($sformatf("u_sb%0d bank %0d word %0d was written but is outside the load", s, b, w));
            end
          end
        end
  endfunction

  // Watchdog
  initial begin
    #(400.0e3);
    error("watchdog: run still going");
    $fatal(1, "memory map: run did not finish");
  end

  initial begin
    string beam_list;
    if ($value$plusargs("cases=%s", cases)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    swap_bank_bits = $test$plusargs("swap_bank_bits");
    full_subband = seed % SUBBANDS;
    beam_list = "";
    foreach (BOUNDARY_BEAMS[i])
      beam_list = {beam_list, i == 0 ? "" : " ", $sformatf("%0d", BOUNDARY_BEAMS[i])};
    $display("memory map: full codebook in u_sb%0d, beams %s in the others%s", full_subband, beam_list,
             swap_bank_bits ? ", map with bank bits 7:6" : "");
    load_codebooks();
    queue_load();

    // Resets at their minimum lengths, then the ring settles
    fork
      begin
        repeat (136) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (16) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
    repeat (40) @(negedge ring_clk);

    fork
      worker();
      worker();
      worker();
      worker();
      worker();
      worker();
      worker();
      worker();
    join

    // The last grants land within a few core cycles of their acceptance
    repeat (300) @(negedge core_clk);
    ->take_image;
    #1;
    compare();

    $display("memory map: %0d words checked, %0d mismatches, %0d unloaded words, %0d written",
             checked, mismatches, untouched, stray);
    if (errors + u_ring.errors == 0 && checked > 0) begin
      $display("MEMMAP PASS");
      $finish;
    end
    $fatal(1, "MEMMAP FAIL: %0d errors", errors + u_ring.errors);
  end

endmodule
