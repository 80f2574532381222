Bench: the result stream and the COT link closed by a core reset, in each phase of a beam packet, and the core logic running on behind them until the reset is applied

--- a/tb/lbt_tb.sv
+++ b/tb/lbt_tb.sv
@@ -618,12 +618,39 @@ module lbt_tb;
   bit      in_core_reset = 1;
   bit      monitor_on;
 
-  // The core logic is reset 32 cycles after the announcement reaches the
-  // ring domain; 80 cycles from the pins covers both synchronizers.
-  function automatic bit core_logic_surely_in_reset(realtime at);
-    realtime release_time;
-    release_time = core_rst_n ? core_reset_end : 1.0e18;
-    return at > core_reset_start + 80 * core_period && at < release_time;
+  // Rising core_clk edges since core_rst_n last fell and last rose at the pins, -1 before
+  // the first. Edge 1 is the first rising edge after the pin moved.
+  int      fall_edges = -1;
+  int      rise_edges = -1;
+
+  // From the fall, res_tvalid is 0 after edge 6 and cot_ready after edge 7, until the core
+  // leaves reset on edge 6 after the rise (cot_ready may be 1 again after edge 7). A beat
+  // shown before edge 6 can therefore still move on edge 6.
+  localparam int RES_CLOSE_EDGE = 6;
+  localparam int COT_CLOSE_EDGE = 7;
+
+  int      core_resets;
+  int      packets_cut;
+  int      last_move_edge;
+  bit      res_closed;
+  bit      cot_closed;
+  bit      res_flagged;
+  bit      cot_flagged;
+  bit      fresh_stream;
+
+  always @(negedge core_rst_n) begin
+    fall_edges = 0;
+    rise_edges = -1;
+    last_move_edge = 0;
+    res_flagged = 0;
+    cot_flagged = 0;
+  end
+
+  always @(posedge core_rst_n)
+    rise_edges = 0;
+
+  function automatic bit port_closed(int close_edge);
+    return fall_edges >= close_edge && rise_edges < close_edge;
   endfunction
 
   // Every ring node refuses once the announcement is through the pin synchronizer, the two
@@ -635,17 +662,29 @@ module lbt_tb;
     return at > core_reset_start + 8 * core_period + 2 * ring_period && at < release_time;
   endfunction
 
-  task automatic core_reset_pulse(int cycles);
-    @(negedge core_clk);
-    #(random_range(0, 500) * 0.001);
+  // core_rst_n low from now for the given number of core periods
+  task automatic core_reset_now(int cycles);
     core_rst_n = 0;
     core_reset_start = $realtime;
     in_core_reset = 1;
+    core_resets++;
     #(cycles * core_period);
     core_rst_n = 1;
     core_reset_end = $realtime;
   endtask
 
+  // The fall is kept 10 ps clear of a rising edge, so that the edges after it are counted
+  // exactly. The release then keeps the same distance.
+  task automatic core_reset_pulse(int cycles);
+    realtime delay;
+    @(negedge core_clk);
+    delay = random_range(0, 500) * 0.001;
+    if (delay > core_period / 2.0 - 0.010 && delay < core_period / 2.0 + 0.010)
+      delay += 0.020;
+    #(delay);
+    core_reset_now(cycles);
+  endtask
+
   task automatic ring_reset_pulse(int cycles);
     @(negedge ring_clk);
     #(random_range(0, 2000) * 0.001);
@@ -661,6 +700,7 @@ module lbt_tb;
     cot_reset();
     stream_discard();
     in_core_reset = 0;
+    fresh_stream = 1;
   end
 
   // ------------------------------------------------------------------
@@ -885,31 +925,33 @@ module lbt_tb;
     last_valid = 0;
   endfunction
 
+  // The edge counts move here, ahead of the checks, and the closed flags are set between
+  // edges, so a sample taken on edge n is judged by the flags of edge n - 1.
   always @(posedge core_clk) begin
+    if (fall_edges >= 0)
+      fall_edges++;
+    if (rise_edges >= 0)
+      rise_edges++;
     if (monitor_on) begin
-      if (core_logic_surely_in_reset($realtime)) begin
-        if (res_tvalid !== 1'b0)
-          error("res_tvalid is not 0 while the core is in reset");
-        if (cot_ready !== 1'b0)
-          error("cot_ready is not 0 while the core is in reset");
-      end
       if (core_rst_n && !in_core_reset) begin
         if ($isunknown({res_tvalid, cot_ready, ring_out_valid}))
           error("res_tvalid, cot_ready or ring_out_valid is unknown");
         if (res_tvalid === 1'b1 && $isunknown({res_tlast, res_tuser}))
           error("res_tlast or res_tuser is unknown while res_tvalid is 1");
-        if (last_valid && !last_ready) begin
-          if (res_tvalid !== 1'b1)
-            error("res_tvalid fell before its beat moved");
-          else if (res_tdata !== last_data || res_tlast !== last_last || res_tuser !== last_user)
-            error($sformatf("beat changed while res_tready was 0: %h -> %h", last_data, res_tdata));
-        end
       end
-      // Beats keep being checked after core_rst_n falls, because the core logic runs on
-      // until the reset is applied. A packet that the reset cuts short is dropped at the release.
-      if (res_tvalid === 1'b1 && res_tready)
+      // The stream rules hold through the first edges of a core reset, until the port closes
+      if (!res_closed && last_valid && !last_ready) begin
+        if (res_tvalid !== 1'b1)
+          error("res_tvalid fell before its beat moved");
+        else if (res_tdata !== last_data || res_tlast !== last_last || res_tuser !== last_user)
+          error($sformatf("beat changed while res_tready was 0: %h -> %h", last_data, res_tdata));
+      end
+      if (res_tvalid === 1'b1 && res_tready && !res_closed) begin
+        if (in_core_reset)
+          last_move_edge = fall_edges;
         take_beat();
-      last_valid = res_tvalid === 1'b1;
+      end
+      last_valid = res_tvalid === 1'b1 && !res_closed;
       last_ready = res_tready;
       last_data = res_tdata;
       last_last = res_tlast;
@@ -917,6 +959,28 @@ module lbt_tb;
     end
   end
 
+  // Both ports closed by a core reset, and the packet that the close abandons
+  always @(negedge core_clk) begin
+    res_closed = port_closed(RES_CLOSE_EDGE);
+    cot_closed = port_closed(COT_CLOSE_EDGE);
+    if (monitor_on) begin
+      if (res_closed && res_tvalid !== 1'b0 && !res_flagged) begin
+        error($sformatf("res_tvalid is %b after edge %0d from the fall of core_rst_n, but must be 0 from edge %0d until the core leaves reset",
+                        res_tvalid, fall_edges, RES_CLOSE_EDGE));
+        res_flagged = 1;
+      end
+      if (cot_closed && cot_ready !== 1'b0 && !cot_flagged) begin
+        error($sformatf("cot_ready is %b after edge %0d from the fall of core_rst_n, but must be 0 from edge %0d until edge %0d after the rise",
+                        cot_ready, fall_edges, COT_CLOSE_EDGE, COT_CLOSE_EDGE));
+        cot_flagged = 1;
+      end
+      if (res_closed && rx_count != 0) begin
+        packets_cut++;
+        rx_count = 0;
+      end
+    end
+  end
+
   function automatic void take_beat();
     int length;
     stream_beats++;
@@ -1019,6 +1083,9 @@ module lbt_tb;
     beam = int'(packet[6:0]);
     number = int'(packet[23:8]);
     beam_packets++;
+    if (fresh_stream && beam != 0)
+      error($sformatf("the first beam packet after a core reset is beam %0d of slot %0d", beam, number));
+    fresh_stream = 0;
     if (beam == 0) begin
       if (rx_slot >= 0 && rx_beam != BEAMS)
         error($sformatf("slot %0d stopped at beam %0d and slot %0d started", rx_slot, rx_beam, number));
@@ -2048,6 +2115,158 @@ module lbt_tb;
       error($sformatf("CB_COUNT of sub-band %0d reads %0d after a core reset, expected 0", subband, value[15:0]));
   endtask
 
+  // Core resets against the result stream. Each comes after a release, so it first sets short
+  // windows again and starts one slot with the stream running free.
+  localparam int STREAM_RESET_CYCLES = 140;
+  localparam int STREAM_TRIAL_BEAM = 8;
+
+  task automatic slot_after_reset(int window, int ready);
+    setup_short_windows();
+    ready_mode = ready;
+    next_strobe = cycle + 4;
+    slot_plan = '{window};
+    wait_slots_driven();
+  endtask
+
+  // A quarter period after the edge on which beat 0 of the beam's packet moved
+  task automatic wait_beam_start(int number, int beam, output longint moved);
+    for (int waited = 0; waited < 4000; waited++) begin
+      quarter_at(cycle + 1);
+      if (rx_slot == number && rx_beam == beam && rx_count == 1 && rx_kind == KIND_BEAM) begin
+        moved = cycle;
+        return;
+      end
+    end
+    error($sformatf("beam %0d of slot %0d never started", beam, number));
+    moved = cycle;
+  endtask
+
+  task automatic report_reset(string what, int cut);
+    $display("core reset %0d, %s: last beat moved on edge %0d, packets cut %0d", core_resets, what,
+             last_move_edge, packets_cut - cut);
+  endtask
+
+  // Beam packets leave every eight cycles, and the fall comes in phase p of the packet after
+  // STREAM_TRIAL_BEAM: on its beat p for p = 0 to 2, in the gap after it for p = 3 to 7.
+  // The fall is placed a quarter period after a falling edge. With tready_low, res_tready is
+  // 0 at the fall and 1 again from edge 3.
+  task automatic stream_trial(int phase, bit tready_low);
+    longint moved;
+    longint placed;
+    int cut;
+    string what;
+    slot_after_reset(2 + phase, READY_ALWAYS);
+    wait_beam_start(FIRST_SLOT, STREAM_TRIAL_BEAM, moved);
+    placed = moved + 7 + phase;
+    quarter_at(placed);
+    if (tready_low)
+      ready_mode = READY_LOW;
+    #(core_period / 2);
+    if (phase < 3 ? res_tvalid !== 1'b1 || res_tuser !== KIND_BEAM || rx_count != phase : res_tvalid !== 1'b0)
+      error($sformatf("the fall meant for phase %0d finds res_tvalid %b after %0d beats of a packet", phase,
+                      res_tvalid, rx_count));
+    cut = packets_cut;
+    fork
+      core_reset_now(STREAM_RESET_CYCLES);
+      if (tready_low) begin
+        quarter_at(placed + 2);
+        ready_mode = READY_ALWAYS;
+      end
+    join
+    what = $sformatf("phase %0d", phase);
+    if (tready_low)
+      what = {what, ", res_tready 0 until edge 3"};
+    report_reset(what, cut);
+  endtask
+
+  // One codebook write into every partition, each to a word of beam 0, sent while the scan
+  // stands in bank 0 so that it waits for its bank. Word -1 means word s in partition s.
+  task automatic send_waiting_writes(int word, output logic [95:0] data [SUBBANDS]);
+    int accepted;
+    accepted = 0;
+    for (int s = 0; s < SUBBANDS; s++) begin
+      automatic int subband = s;
+      automatic int address = word < 0 ? s : word;
+      data[s] = ~cb_now[s][address];
+      fork
+        begin
+          logic [31:0] unused;
+          ring_until_accepted(OP_CB_WRITE, subband + 1, 16'(address), ~cb_now[subband][address], unused);
+          accepted++;
+        end
+      join_none
+    end
+    while (accepted < SUBBANDS)
+      @(negedge core_clk);
+  endtask
+
+  // From beat 0 of beam 27 to the fall. The writes then land on edge 15, and the hold that
+  // follows the closed stream stops the scan on edge 23 (measured once with a monitor on the
+  // codebook, outside the committed bench).
+  localparam int BANK_TRIAL_BEAM = 27;
+  localparam int BANK_TRIAL_OFFSET = 5;
+
+  // Writes wait for bank 0 in every partition while the scan there goes on. The core logic runs
+  // until edge 38 of the fall, after the scan has left bank 0, so every write must land. A
+  // partition that reset its core logic with the announcement would drop its write.
+  task automatic bank_trial();
+    longint moved;
+    int cut;
+    logic [95:0] data [SUBBANDS];
+    slot_after_reset(2, READY_LOW);
+    wait_scan_start(FIRST_SLOT);
+    wait_cycles(100);
+    send_waiting_writes(-1, data);
+    wait_cycles(50);
+    ready_mode = READY_ALWAYS;
+    wait_beam_start(FIRST_SLOT, BANK_TRIAL_BEAM, moved);
+    quarter_at(moved + BANK_TRIAL_OFFSET);
+    #(core_period / 2);
+    cut = packets_cut;
+    core_reset_now(STREAM_RESET_CYCLES);
+    for (int s = 0; s < SUBBANDS; s++)
+      cb_accepted(s, s, data[s], 1);
+    settle_codebook();
+    report_reset("writes waiting for bank 0 as the scan leaves it", cut);
+  endtask
+
+  // Held after beat 0 of beam 26, the scan stands 16 words before the end of bank 0 (also
+  // measured once), which a scan let go at the announcement would pass within 32 cycles
+  localparam int HELD_TRIAL_BEAM = 26;
+
+  // The scan held in bank 0 by the stream, with a write waiting for bank 0 in every partition,
+  // one COT request waiting for room in the result FIFO and the next one at the pins. The
+  // stream stays held, so the scan never leaves bank 0 and every write is dropped by the
+  // reset. A top that reset its core logic early would let the held scan go on into bank 1.
+  task automatic held_trial();
+    longint moved;
+    int cut;
+    logic [95:0] data [SUBBANDS];
+    slot_after_reset(3, READY_ALWAYS);
+    wait_beam_start(FIRST_SLOT, HELD_TRIAL_BEAM, moved);
+    ready_mode = READY_LOW;
+    wait_cycles(40);
+    send_waiting_writes(7, data);
+
+    quarter_at(cycle + 1);
+    cot_data = {4'd1, 3'd0, 2'd0, 7'd5, 1'b0, 7'd5, 8'h11};
+    cot_valid = 1;
+    for (int waited = 0; waited < 100 && cot_pending.size() == 0; waited++)
+      quarter_at(cycle + 1);
+    quarter_at(cycle + 2);
+    cot_data = {4'd1, 3'd1, 2'd0, 7'd0, 1'b0, 7'd127, 8'h22};
+    cot_valid = 1;
+    quarter_at(cycle + 20);
+    if (cot_pending.size() != 1 || cot_ready !== 1'b0)
+      error($sformatf("no COT request waits at the fall (%0d taken, cot_ready %b)", cot_pending.size(), cot_ready));
+
+    #(core_period / 2);
+    cut = packets_cut;
+    core_reset_now(STREAM_RESET_CYCLES);
+    ready_mode = READY_ALWAYS;
+    report_reset("stream held, writes and a COT request waiting", cut);
+  endtask
+
   task automatic run_core_reset();
     int beams [$];
     int reset_cycles;
@@ -2056,7 +2275,6 @@ module lbt_tb;
     bit lost;
     realtime entry_time;
     logic [31:0] first_value;
-    int completed;
     int subband;
     beams = '{0, 5, 127};
     load_codebook_file(1);
@@ -2085,18 +2303,13 @@ module lbt_tb;
     fork
       core_reset_traffic();
       begin
-        // The stream runs free, and the reset comes as beam 124 of slot 5 leaves. Beams
-        // 125 to 127 are then due within 24 cycles, before the reset is applied at least
-        // 32 cycles after the pins, so the scan must complete and its last beam is checked.
+        // The stream runs free, and the reset comes as beam 124 of slot 5 leaves
         ready_mode = READY_ALWAYS;
         while (!(rx_slot == FIRST_SLOT + 4 && rx_beam >= 125))
           @(negedge core_clk);
         reset_cycles = random_range(200, 400);
         slot_plan = {};
-        completed = slots_complete;
         core_reset_pulse(reset_cycles);
-        if (slots_complete != completed + 1)
-          error("the scan of slot 5 stopped between core_rst_n falling and the reset taking hold");
         // First ring cycle after the release
         ring_once(OP_WRITE, 0, REG_THR_SB + 16'd80, {64'd0, 32'h1357_9BDF}, outcome, value, lost, entry_time);
         first_value = outcome == OUTCOME_ACCEPTED ? 32'h1357_9BDF : RESET_THR;
@@ -2133,6 +2346,15 @@ module lbt_tb;
     check_codebook_counts();
     settle_thresholds();
 
+    // The stream closed by a reset in each phase of a beam packet, and once held at the fall
+    for (int phase = 0; phase < 8; phase++)
+      stream_trial(phase, 0);
+    stream_trial(1, 1);
+
+    // The core logic runs on behind the closed ports until it is reset
+    bank_trial();
+    held_trial();
+
     // Requests around short core resets
     subband = random_range(0, SUBBANDS - 1);
     for (int i = 0; i < 4; i++)
@@ -3007,8 +3229,9 @@ module lbt_tb;
       $display("FIGURE workload_start_ns %0d", longint'(workload_start * core_period));
       $display("FIGURE workload_end_ns %0d", longint'(workload_end * core_period));
     end
-    $display("beams checked %0d, packets compared whole %0d, COT replies %0d, skips %0d/%0d",
-             checked_beams, checked_packets, cot_replies, skip_overrun_seen, skip_paused_seen);
+    $display("beams checked %0d, packets compared whole %0d, COT replies %0d, skips %0d/%0d, core resets %0d, packets cut %0d",
+             checked_beams, checked_packets, cot_replies, skip_overrun_seen, skip_paused_seen, core_resets,
+             packets_cut);
     if (total_errors() == 0)
       $display("BENCH PASS");
     else
