// Purlin-LBT top-level testbench
`timescale 1ns/1ps

module lbt_tb;
  import lbt_tb_pkg::*;

  // Run options
  string  test_name = "acceptance";
  string  cases = "tests/cases";
  int     lanes = 32;
  int     seed = 1;
  real    core_period = 0.7407;
  real    ring_period = 5.0;
  real    ring_phase;
  int unsigned rng_state;

  int     errors;
  bit     finishing;
  longint cycle;
  longint ring_cycle;
  realtime watchdog_limit = 2.0e6;

  // Pins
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
  logic         res_tready = 0;
  logic [31:0]  cot_data = '0;
  logic         cot_valid = 0;
  logic         cot_ready;
  logic [31:0]  ring_in_data;
  logic         ring_in_valid;
  logic         ring_in_sop;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [63:0]  scan_in = '0;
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
    .res_tready    (res_tready),
    .cot_data      (cot_data),
    .cot_valid     (cot_valid),
    .cot_ready     (cot_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_sop   (ring_in_sop),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop  (ring_out_sop),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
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

  // ------------------------------------------------------------------
  // Reporting

  function automatic int total_errors();
    return errors + u_ring.errors;
  endfunction

  function automatic void error(string text);
    errors++;
    $display("ERROR %t: %s", $realtime, text);
  endfunction

  bit verbose;

  function automatic void note(string text);
    if (verbose)
      $display("%t: %s", $realtime, text);
  endfunction

  function automatic int unsigned random32();
    return xorshift(rng_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  // Edges are placed from absolute times so that a 740.7 ps period keeps
  // its average at the 1 ps time precision.
  initial begin
    longint edges;
    edges = 0;
    // Wait for the run options, which may change the period
    #0;
    forever begin
      edges++;
      #(edges * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    longint edges;
    edges = 0;
    #0;
    #(ring_phase);
    forever begin
      edges++;
      ring_clk = ~ring_clk;
      #(ring_phase + edges * ring_period / 2.0 - $realtime);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // ------------------------------------------------------------------
  // Case files

  logic [95:0]  cb_file [VERSIONS][SUBBANDS][CB_ADDRESSES];
  bit           cb_file_loaded [VERSIONS];
  logic [383:0] exp_line [VERSIONS][WINDOWS][BEAMS];
  bit           exp_loaded [VERSIONS][WINDOWS];
  logic [767:0] win_vector [WINDOWS][MAX_VECTORS];
  int           win_length [WINDOWS];
  bit           win_loaded [WINDOWS];
  longint       snap_mant [WINDOWS][SUBBANDS][TERMS];
  int           snap_exp [WINDOWS][SUBBANDS];
  logic [31:0]  thr_file_sb [BEAMS];
  logic [31:0]  thr_file_wb [BEAMS];
  bit           thr_file_loaded;

  logic [96:0]  tmp_cb [CB_ADDRESSES];
  logic [384:0] tmp_exp [BEAMS];
  logic [768:0] tmp_win [MAX_VECTORS];
  logic [16:0]  tmp_snap [SUBBANDS * (TERMS + 1)];
  logic [32:0]  tmp_thr [2 * BEAMS];

  // Every buffer is filled with a marker bit above the data first, so that
  // a short or missing file shows as marked lines after the read.
  function automatic void load_codebook_file(int version);
    string name;
    if (cb_file_loaded[version])
      return;
    for (int s = 0; s < SUBBANDS; s++) begin
      name = $sformatf("%s/cb_v%0d_s%0d.hex", cases, version, s);
      foreach (tmp_cb[a])
        tmp_cb[a] = {1'b1, 96'd0};
      $readmemh(name, tmp_cb);
      foreach (tmp_cb[a]) begin
        if (tmp_cb[a][96] !== 1'b0) begin
          error($sformatf("%s: line %0d missing", name, a));
          break;
        end
        cb_file[version][s][a] = tmp_cb[a][95:0];
      end
    end
    cb_file_loaded[version] = 1;
  endfunction

  function automatic void load_thresholds_file();
    string name;
    if (thr_file_loaded)
      return;
    name = $sformatf("%s/thr.hex", cases);
    foreach (tmp_thr[i])
      tmp_thr[i] = {1'b1, 32'd0};
    $readmemh(name, tmp_thr);
    foreach (tmp_thr[i])
      if (tmp_thr[i][32] !== 1'b0) begin
        error($sformatf("%s: line %0d missing", name, i));
        break;
      end
    for (int b = 0; b < BEAMS; b++) begin
      thr_file_sb[b] = tmp_thr[b][31:0];
      thr_file_wb[b] = tmp_thr[BEAMS + b][31:0];
    end
    thr_file_loaded = 1;
  endfunction

  function automatic void load_window_file(int window);
    string name;
    int vectors;
    if (win_loaded[window])
      return;
    win_length[window] = window < 2 ? 5400 : 256;
    vectors = (win_length[window] - 1) / 4 + 1;
    name = $sformatf("%s/win%0d_smp.hex", cases, window);
    foreach (tmp_win[j])
      tmp_win[j] = {1'b1, 768'd0};
    $readmemh(name, tmp_win, 0, vectors - 1);
    for (int j = 0; j < vectors; j++) begin
      if (tmp_win[j][768] !== 1'b0) begin
        error($sformatf("%s: line %0d missing", name, j));
        break;
      end
      win_vector[window][j] = tmp_win[j][767:0];
    end

    name = $sformatf("%s/snap_w%0d.hex", cases, window);
    foreach (tmp_snap[i])
      tmp_snap[i] = {1'b1, 16'd0};
    $readmemh(name, tmp_snap);
    foreach (tmp_snap[i])
      if (tmp_snap[i][16] !== 1'b0) begin
        error($sformatf("%s: line %0d missing", name, i));
        break;
      end
    for (int s = 0; s < SUBBANDS; s++) begin
      snap_exp[window][s] = int'(tmp_snap[s * (TERMS + 1)][3:0]);
      for (int t = 0; t < TERMS; t++)
        snap_mant[window][s][t] = signed_field(64'(tmp_snap[s * (TERMS + 1) + 1 + t][15:0]), 16);
    end
    win_loaded[window] = 1;
  endfunction

  function automatic longint project_word(int window, int subband, int word, logic [95:0] data);
    longint sum;
    sum = 0;
    for (int lane = 0; lane < 8; lane++)
      sum += snap_mant[window][subband][8 * word + lane] * weight(data, lane);
    return sum;
  endfunction

  // The expected packets must agree with the snapshot and codebook files,
  // which also proves the testbench's own projection used for mixed entries.
  function automatic void load_expected_file(int version, int window);
    string name;
    if (exp_loaded[version][window])
      return;
    load_codebook_file(version);
    load_window_file(window);
    name = $sformatf("%s/exp_v%0d_w%0d.hex", cases, version, window);
    foreach (tmp_exp[b])
      tmp_exp[b] = {1'b1, 384'd0};
    $readmemh(name, tmp_exp);
    foreach (tmp_exp[b]) begin
      if (tmp_exp[b][384] !== 1'b0) begin
        error($sformatf("%s: line %0d missing", name, b));
        break;
      end
      exp_line[version][window][b] = tmp_exp[b][383:0];
    end
    for (int b = 0; b < BEAMS; b++)
      for (int s = 0; s < SUBBANDS; s++) begin
        longint energy;
        energy = 0;
        for (int k = 0; k < WORDS; k++)
          energy += project_word(window, s, k, cb_file[version][s][8 * b + k]);
        if (energy != beat_mantissa(exp_line[version][window][b], s)
            || beat_exponent(exp_line[version][window][b], s) != snap_exp[window][s]) begin
          error($sformatf("%s beam %0d sub-band %0d disagrees with the snapshot and codebook files", name, b, s));
          return;
        end
      end
    exp_loaded[version][window] = 1;
  endfunction

  // ------------------------------------------------------------------
  // What the DUT should hold

  localparam int CB_UNKNOWN = 0;
  localparam int CB_EXACT = 1;
  localparam int CB_EITHER = 2;

  logic [95:0] cb_now [SUBBANDS][CB_ADDRESSES];
  logic [95:0] cb_old [SUBBANDS][CB_ADDRESSES];
  int          cb_state [SUBBANDS][CB_ADDRESSES];
  bit          cb_settles [SUBBANDS][CB_ADDRESSES];
  int          cb_count_low [SUBBANDS];
  int          cb_count_high [SUBBANDS];

  logic [31:0] thr_sb_now [BEAMS];
  logic [31:0] thr_sb_old [BEAMS];
  bit          thr_sb_either [BEAMS];
  logic [31:0] thr_wb_now [BEAMS];
  logic [31:0] thr_wb_old [BEAMS];
  bit          thr_wb_either [BEAMS];

  logic [31:0] ctrl_value;
  logic [31:0] window_value;
  logic [31:0] backoff_value;

  function automatic void core_registers_reset();
    ctrl_value = RESET_CTRL;
    window_value = RESET_WINDOW;
    backoff_value = RESET_BACKOFF;
    for (int b = 0; b < BEAMS; b++) begin
      thr_sb_now[b] = RESET_THR;
      thr_wb_now[b] = RESET_THR;
      thr_sb_either[b] = 0;
      thr_wb_either[b] = 0;
    end
    for (int s = 0; s < SUBBANDS; s++) begin
      cb_count_low[s] = 0;
      cb_count_high[s] = 0;
    end
  endfunction

  // A write seen accepted on the ring: until settled, a reader may see either value
  function automatic void cb_accepted(int subband, int address, logic [95:0] data, bit certain);
    if (cb_state[subband][address] == CB_UNKNOWN) begin
      cb_now[subband][address] = data;
      cb_settles[subband][address] = certain;
      return;
    end
    cb_old[subband][address] = cb_now[subband][address];
    cb_now[subband][address] = data;
    if (cb_old[subband][address] === data && cb_state[subband][address] == CB_EXACT)
      return;
    cb_state[subband][address] = CB_EITHER;
    cb_settles[subband][address] = certain;
  endfunction

  // A write whose fate is open (dropped by a reset or carried out)
  function automatic void cb_uncertain(int subband, int address, logic [95:0] data);
    cb_accepted(subband, address, data, 0);
  endfunction

  function automatic void settle_codebook();
    for (int s = 0; s < SUBBANDS; s++)
      for (int a = 0; a < CB_ADDRESSES; a++)
        if (cb_settles[s][a]) begin
          cb_state[s][a] = CB_EXACT;
          cb_settles[s][a] = 0;
        end
  endfunction

  function automatic void settle_thresholds();
    for (int b = 0; b < BEAMS; b++) begin
      thr_sb_either[b] = 0;
      thr_wb_either[b] = 0;
    end
  endfunction

  task automatic settle();
    wait_cycles(300);
    settle_codebook();
    settle_thresholds();
  endtask

  function automatic void register_accepted(logic [15:0] address, logic [31:0] value);
    case (address[15:8])
      8'h00: begin
        if (address == REG_CTRL)
          ctrl_value = value & 32'h3;
        if (address == REG_WINDOW)
          window_value = value & 32'h1FFF;
        if (address == REG_BACKOFF)
          backoff_value = value & 32'hFF;
      end
      8'h01: if (address[7] == 0) begin
        thr_sb_old[address[6:0]] = thr_sb_now[address[6:0]];
        thr_sb_now[address[6:0]] = value;
        thr_sb_either[address[6:0]] = 1;
      end
      8'h02: if (address[7] == 0) begin
        thr_wb_old[address[6:0]] = thr_wb_now[address[6:0]];
        thr_wb_now[address[6:0]] = value;
        thr_wb_either[address[6:0]] = 1;
      end
      default: ;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Ring access

  logic [1:0]  last_outcome;
  realtime     last_entry_time;
  longint      last_exit_cycle;
  longint      last_start_edge;
  bit          retry_lost = 1;

  // One packet; with at_edge above 0 its header enters on that rising edge of ring_clk
  // after the last release of ring_rst_n
  task automatic ring_once_at(input int at_edge, input logic [3:0] op, input int hop,
                              input logic [15:0] address, input logic [95:0] data,
                              output logic [1:0] outcome, output logic [31:0] value, output bit lost,
                              output realtime entry_time);
    logic [3:0][31:0] words;
    logic [31:0] header;
    longint entry_cycle;
    longint exit_cycle;
    longint start_edge;
    int count;
    words[0] = ring_header(op, hop[2:0], address);
    words[1] = data[31:0];
    words[2] = data[63:32];
    words[3] = data[95:64];
    count = op == OP_CB_WRITE ? 3 : 1;
    u_ring.transact(words, count, at_edge, header, value, lost, entry_cycle, exit_cycle, entry_time, start_edge);
    outcome = lost ? OUTCOME_NONE : header[23:22];
    last_outcome = outcome;
    last_entry_time = entry_time;
    last_exit_cycle = cycle;
    last_start_edge = start_edge;
  endtask

  task automatic ring_once(input logic [3:0] op, input int hop, input logic [15:0] address,
                           input logic [95:0] data, output logic [1:0] outcome,
                           output logic [31:0] value, output bit lost, output realtime entry_time);
    ring_once_at(0, op, hop, address, data, outcome, value, lost, entry_time);
  endtask

  // Repeats a request until it is accepted
  task automatic ring_until_accepted(input logic [3:0] op, input int hop, input logic [15:0] address,
                                     input logic [95:0] data, output logic [31:0] value);
    logic [1:0] outcome;
    bit lost;
    realtime entry_time;
    for (int tries = 0; tries < 4000; tries++) begin
      ring_once(op, hop, address, data, outcome, value, lost, entry_time);
      if (outcome == OUTCOME_ACCEPTED)
        return;
      if (outcome == OUTCOME_ERROR) begin
        error($sformatf("op %0d hop %0d address %h: error outcome", op, hop, address));
        return;
      end
      if (lost && !retry_lost)
        return;
    end
    error($sformatf("op %0d hop %0d address %h: never accepted", op, hop, address));
  endtask

  task automatic reg_write(int hop, logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    ring_until_accepted(OP_WRITE, hop, address, {64'd0, value}, unused);
    if (hop == 0 && last_outcome == OUTCOME_ACCEPTED)
      register_accepted(address, value);
  endtask

  task automatic reg_read(int hop, logic [15:0] address, output logic [31:0] value);
    ring_until_accepted(OP_READ, hop, address, 96'd0, value);
  endtask

  task automatic check_reg(int hop, logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(hop, address, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("hop %0d register %h reads %h, expected %h (mask %h)", hop, address, value, expected, mask));
  endtask

  task automatic cb_write(int subband, int address, logic [95:0] data);
    logic [31:0] unused;
    ring_until_accepted(OP_CB_WRITE, subband + 1, 16'(address), data, unused);
    if (last_outcome == OUTCOME_ACCEPTED) begin
      cb_accepted(subband, address, data, 1);
      cb_count_low[subband]++;
      cb_count_high[subband]++;
    end
  endtask

  task automatic expect_outcome(logic [3:0] op, int hop, logic [15:0] address, logic [95:0] data,
                                logic [1:0] expected, string what);
    logic [1:0] outcome;
    logic [31:0] value;
    bit lost;
    realtime entry_time;
    ring_once(op, hop, address, data, outcome, value, lost, entry_time);
    if (outcome !== expected)
      error($sformatf("%s: op %0d hop %0d address %h gave outcome %0d, expected %0d",
                      what, op, hop, address, outcome, expected));
  endtask

  // Bulk work, spread over several requests in flight
  typedef struct packed {
    logic [3:0]  op;
    logic [2:0]  hop;
    logic [15:0] address;
    logic [95:0] data;
  } work_t;

  work_t work_queue [$];

  task automatic worker(int index, int count);
    work_t item;
    if (index >= count)
      return;
    while (work_queue.size() > 0) begin
      item = work_queue.pop_front();
      if (item.op == OP_CB_WRITE)
        cb_write(int'(item.hop) - 1, int'(item.address), item.data);
      else
        reg_write(int'(item.hop), item.address, item.data[31:0]);
    end
  endtask

  task automatic run_work(int count = 8);
    note($sformatf("%0d ring requests queued", work_queue.size()));
    fork
      worker(0, count);
      worker(1, count);
      worker(2, count);
      worker(3, count);
      worker(4, count);
      worker(5, count);
      worker(6, count);
      worker(7, count);
    join
  endtask

  function automatic void queue_entry(int subband, int beam, int version);
    work_t item;
    load_codebook_file(version);
    for (int k = 0; k < WORDS; k++) begin
      item.op = OP_CB_WRITE;
      item.hop = 3'(subband + 1);
      item.address = 16'(8 * beam + k);
      item.data = cb_file[version][subband][8 * beam + k];
      work_queue.push_back(item);
    end
  endfunction

  function automatic void queue_entry_data(int subband, int beam, logic [95:0] data [WORDS]);
    work_t item;
    for (int k = 0; k < WORDS; k++) begin
      item.op = OP_CB_WRITE;
      item.hop = 3'(subband + 1);
      item.address = 16'(8 * beam + k);
      item.data = data[k];
      work_queue.push_back(item);
    end
  endfunction

  function automatic void queue_register(logic [15:0] address, logic [31:0] value);
    work_t item;
    item.op = OP_WRITE;
    item.hop = 0;
    item.address = address;
    item.data = {64'd0, value};
    work_queue.push_back(item);
  endfunction

  function automatic void queue_thresholds(int beam);
    load_thresholds_file();
    queue_register(REG_THR_SB + 16'(beam), thr_file_sb[beam]);
    queue_register(REG_THR_WB + 16'(beam), thr_file_wb[beam]);
  endfunction

  // Interleave the partitions so that every node has work in flight
  task automatic load_beams(int beams [$], int version, int full_subband = -1);
    work_t saved [$];
    work_t listed [$];
    int first [SUBBANDS + 1];
    int longest;
    saved = work_queue;
    work_queue = {};
    for (int s = 0; s < SUBBANDS; s++) begin
      first[s] = work_queue.size();
      if (s == full_subband)
        for (int b = 0; b < BEAMS; b++)
          queue_entry(s, b, version);
      else
        foreach (beams[i])
          queue_entry(s, beams[i], version);
    end
    first[SUBBANDS] = work_queue.size();
    listed = work_queue;
    work_queue = saved;
    longest = 0;
    for (int s = 0; s < SUBBANDS; s++)
      if (first[s + 1] - first[s] > longest)
        longest = first[s + 1] - first[s];
    for (int i = 0; i < longest; i++)
      for (int s = 0; s < SUBBANDS; s++)
        if (first[s] + i < first[s + 1])
          work_queue.push_back(listed[first[s] + i]);
  endtask

  // ------------------------------------------------------------------
  // Resets

  realtime core_reset_start = -1.0e9;
  realtime core_reset_end = -1.0e9;
  bit      in_core_reset = 1;
  bit      monitor_on;

  // The core logic is reset 32 cycles after the announcement reaches the
  // ring domain; 80 cycles from the pins covers both synchronizers.
  function automatic bit core_logic_surely_in_reset(realtime at);
    realtime release_time;
    release_time = core_rst_n ? core_reset_end : 1.0e18;
    return at > core_reset_start + 80 * core_period && at < release_time;
  endfunction

  // Every ring node refuses once the announcement is through the pin synchronizer, the two
  // registers to the partitions, two more core registers in the node's level and the two
  // flops into the ring domain. The bench allows eight core cycles for the core part.
  function automatic bit core_reset_surely_announced(realtime at);
    realtime release_time;
    release_time = core_rst_n ? core_reset_end : 1.0e18;
    return at > core_reset_start + 8 * core_period + 2 * ring_period && at < release_time;
  endfunction

  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    #(random_range(0, 500) * 0.001);
    core_rst_n = 0;
    core_reset_start = $realtime;
    in_core_reset = 1;
    #(cycles * core_period);
    core_rst_n = 1;
    core_reset_end = $realtime;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk);
    #(random_range(0, 2000) * 0.001);
    ring_rst_n = 0;
    #(cycles * ring_period);
    ring_rst_n = 1;
  endtask

  // Testbench state that follows a core reset, taken when the pins release it
  always @(posedge core_rst_n) begin
    core_registers_reset();
    scoreboard_reset();
    cot_reset();
    stream_discard();
    in_core_reset = 0;
  end

  // ------------------------------------------------------------------
  // Channelizer

  int      slot_plan [$];
  int      slot_period = 1400;
  longint  next_strobe;
  bit      hold_data;
  bit      driving_window;
  logic [15:0] slot_next;

  // A window's slot number is SLOT as it reads while that window is open,
  // so the first window after a reset is slot 1.
  localparam int FIRST_SLOT = 1;

  // Slot records, by slot number
  int      slot_window [int];
  longint  slot_strobe [int];
  longint  slot_close [int];
  longint  slot_last_vector [int];
  int      slot_allow [int];
  int      slot_status [int];
  longint  slot_first_beam [int];

  localparam int SLOT_WAITING = 0;
  localparam int SLOT_RECEIVING = 1;
  localparam int SLOT_DONE = 2;
  localparam int SLOT_SKIPPED = 3;

  int      skip_overrun_seen;
  int      skip_paused_seen;
  int      allow_default = ALLOW_BEAMS;

  int      extra_strobes [$];
  bit      slot_auto;
  int      auto_window;

  task automatic strobe_only();
    @(negedge core_clk);
    chz_slot = 1;
    @(negedge core_clk);
    chz_slot = 0;
  endtask

  task automatic drive_window(int window);
    int vectors;
    int length;
    int number;
    longint strobe;
    int span;
    logic [767:0] held;
    load_window_file(window);
    length = win_length[window];
    vectors = (length - 1) / 4 + 1;
    if (window_length_effective() != length)
      error($sformatf("window %0d is %0d cycles but WINDOW gives %0d", window, length, window_length_effective()));

    @(negedge core_clk);
    driving_window = 1;
    strobe = cycle;
    note($sformatf("strobe at cycle %0d, window %0d, slot %0d", cycle, window, ctrl_value[0] ? int'(slot_next) : -1));
    chz_slot = 1;
    chz_valid = 0;
    number = -1;
    if (ctrl_value[0]) begin
      number = int'(slot_next);
      slot_next++;
      slot_window[number] = window;
      slot_strobe[number] = strobe;
      slot_close[number] = strobe + length;
      slot_last_vector[number] = strobe + 1 + 4 * (vectors - 1);
      slot_allow[number] = allow_default;
      slot_status[number] = SLOT_WAITING;
    end

    // Strobes that the DUT must ignore, at offsets from this one
    span = length;
    foreach (extra_strobes[i])
      if (extra_strobes[i] > span)
        span = extra_strobes[i];

    held = chz_data;
    for (int c = 1; c <= span; c++) begin
      @(negedge core_clk);
      chz_slot = 0;
      foreach (extra_strobes[i])
        if (extra_strobes[i] == c)
          chz_slot = 1;
      if (c > length) begin
        chz_valid = 0;
      end else if ((c - 1) % 4 == 0 && (c - 1) / 4 < vectors) begin
        held = win_vector[window][(c - 1) / 4];
        chz_data = held;
        chz_valid = 6'h3F;
      end else begin
        chz_valid = 0;
        chz_data = hold_data ? held : ~held;
      end
    end
    @(negedge core_clk);
    chz_valid = 0;
    chz_slot = 0;
    extra_strobes = {};
    driving_window = 0;
  endtask

  function automatic int window_length_effective();
    return window_value < 32 ? 32 : int'(window_value);
  endfunction

  initial begin
    forever begin
      @(negedge core_clk);
      if (slot_auto && slot_plan.size() == 0) begin
        slot_plan.push_back(2 + auto_window % 8);
        auto_window++;
      end
      if (slot_plan.size() > 0 && cycle >= next_strobe) begin
        int window;
        window = slot_plan.pop_front();
        next_strobe = cycle + slot_period;
        // Marked at once, so that a wait for the driven slots cannot end between the pop and the strobe
        driving_window = 1;
        drive_window(window);
      end
    end
  end

  task automatic wait_slots_driven();
    while (slot_plan.size() > 0 || driving_window)
      @(negedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Pause timeline: each CTRL write that changes pause is known to take
  // effect between the cycle it was sent and a little after it came back.

  longint pause_early [$];
  longint pause_late [$];
  bit     pause_to [$];

  task automatic set_ctrl(logic [31:0] value);
    longint sent;
    bit old_pause;
    int index;
    old_pause = ctrl_value[1];
    sent = cycle;
    // Open until the write comes back accepted
    index = pause_to.size();
    if (value[1] != old_pause) begin
      pause_early.push_back(sent);
      pause_late.push_back(64'h7FFF_FFFF_FFFF_FFFF);
      pause_to.push_back(value[1]);
    end
    reg_write(0, REG_CTRL, value);
    note($sformatf("CTRL %h written, sent at cycle %0d, back at %0d", value, sent, cycle));
    if (value[1] != old_pause && index < pause_to.size())
      pause_late[index] = cycle + 16;
  endtask

  // 0 or 1 when known, 2 when a change may be under way
  function automatic int pause_at(longint at);
    int state;
    state = 0;
    foreach (pause_to[i]) begin
      if (at >= pause_late[i])
        state = pause_to[i];
      else if (at >= pause_early[i])
        state = 2;
    end
    return state;
  endfunction

  function automatic bit pause_possible_between(longint from, longint to);
    for (longint at = from; at <= to; at += 8)
      if (pause_at(at) != 0)
        return 1;
    return pause_at(to) != 0;
  endfunction

  function automatic bit pause_surely_between(longint from, longint to);
    for (longint at = from; at <= to; at += 8)
      if (pause_at(at) == 1)
        return 1;
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Result stream

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  int     ready_mode = READY_ALWAYS;
  int     ready_percent = 60;
  bit     back_pressure;

  always @(negedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS: res_tready = 1;
      READY_RANDOM: res_tready = random_range(0, 99) < ready_percent;
      default: res_tready = 0;
    endcase
    if (!res_tready && monitor_on)
      back_pressure = 1;
  end

  logic [383:0] rx_beats;
  int           rx_count;
  logic [1:0]   rx_kind;
  logic         last_valid;
  logic         last_ready;
  logic [127:0] last_data;
  logic         last_last;
  logic [1:0]   last_user;
  longint       stream_beats;

  function automatic void stream_discard();
    rx_count = 0;
    last_valid = 0;
  endfunction

  always @(posedge core_clk) begin
    if (monitor_on) begin
      if (core_logic_surely_in_reset($realtime)) begin
        if (res_tvalid !== 1'b0)
          error("res_tvalid is not 0 while the core is in reset");
        if (cot_ready !== 1'b0)
          error("cot_ready is not 0 while the core is in reset");
      end
      if (core_rst_n && !in_core_reset) begin
        if ($isunknown({res_tvalid, cot_ready, ring_out_valid}))
          error("res_tvalid, cot_ready or ring_out_valid is unknown");
        if (res_tvalid === 1'b1 && $isunknown({res_tlast, res_tuser}))
          error("res_tlast or res_tuser is unknown while res_tvalid is 1");
        if (last_valid && !last_ready) begin
          if (res_tvalid !== 1'b1)
            error("res_tvalid fell before its beat moved");
          else if (res_tdata !== last_data || res_tlast !== last_last || res_tuser !== last_user)
            error($sformatf("beat changed while res_tready was 0: %h -> %h", last_data, res_tdata));
        end
      end
      // Beats keep being checked after core_rst_n falls, because the core logic runs on
      // until the reset is applied. A packet that the reset cuts short is dropped at the release.
      if (res_tvalid === 1'b1 && res_tready)
        take_beat();
      last_valid = res_tvalid === 1'b1;
      last_ready = res_tready;
      last_data = res_tdata;
      last_last = res_tlast;
      last_user = res_tuser;
    end
  end

  function automatic void take_beat();
    int length;
    stream_beats++;
    if (rx_count == 0) begin
      rx_kind = res_tuser;
      if (res_tuser == 2'd3)
        error("res_tuser is 3");
    end else if (res_tuser !== rx_kind) begin
      error($sformatf("res_tuser changed inside a packet (%0d then %0d)", rx_kind, res_tuser));
    end
    rx_beats[128 * rx_count +: 128] = res_tdata;
    rx_count++;
    length = rx_kind == KIND_BEAM ? 3 : 1;
    if (res_tlast !== (rx_count == length)) begin
      error($sformatf("res_tlast is %b on beat %0d of a kind %0d packet", res_tlast, rx_count - 1, rx_kind));
      rx_count = 0;
      return;
    end
    if (rx_count == length) begin
      rx_count = 0;
      take_packet(rx_kind, rx_beats);
    end
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard

  int     rx_slot = -1;
  int     rx_beam;
  int     last_beam_slot = -1;
  longint latency_max = -1;
  int     latency_windows;
  longint last_slot_done = -1;
  int     beam_packets;
  int     cot_replies;
  int     slots_complete;
  int     checked_packets;
  int     checked_beams;

  function automatic void scoreboard_reset();
    slot_window.delete();
    slot_strobe.delete();
    slot_close.delete();
    slot_last_vector.delete();
    slot_allow.delete();
    slot_status.delete();
    slot_first_beam.delete();
    rx_slot = -1;
    last_beam_slot = -1;
    slot_next = 16'(FIRST_SLOT);
    skip_overrun_seen = 0;
    skip_paused_seen = 0;
    pause_early = {};
    pause_late = {};
    pause_to = {};
  endfunction

  function automatic void take_packet(logic [1:0] kind, logic [383:0] beats);
    case (kind)
      KIND_BEAM: take_beam(beats);
      KIND_COT: cot_reply(beats[127:0]);
      KIND_SKIP: take_skip(beats[127:0]);
      default: ;
    endcase
  endfunction

  function automatic void take_skip(logic [127:0] beat);
    int number;
    int reason;
    number = int'(beat[23:8]);
    reason = int'(beat[1:0]);
    if (beat[127:24] != 0 || beat[7:2] != 0)
      error($sformatf("skipped-slot beat %h has bits set outside its fields", beat));
    if (!slot_status.exists(number)) begin
      error($sformatf("skipped slot %0d (reason %0d) was never opened", number, reason));
      return;
    end
    if (slot_status[number] != SLOT_WAITING) begin
      error($sformatf("slot %0d reported skipped after it was already reported", number));
      return;
    end
    slot_status[number] = SLOT_SKIPPED;
    if (reason == 1) begin
      skip_overrun_seen++;
      if ((slot_allow[number] & ALLOW_SKIP_OVERRUN) == 0)
        error($sformatf("slot %0d skipped with reason 1 (both buffers taken) where no overrun can occur", number));
    end else if (reason == 2) begin
      skip_paused_seen++;
      if (!pause_possible_between(slot_close[number], cycle))
        error($sformatf("slot %0d skipped with reason 2 at cycle %0d but pause was 0 from its close (cycle %0d) on",
                        number, cycle, slot_close[number]));
    end else begin
      error($sformatf("slot %0d skipped with reason %0d", number, reason));
    end
  endfunction

  function automatic void take_beam(logic [383:0] packet);
    int beam;
    int number;
    beam = int'(packet[6:0]);
    number = int'(packet[23:8]);
    beam_packets++;
    if (beam == 0) begin
      if (rx_slot >= 0 && rx_beam != BEAMS)
        error($sformatf("slot %0d stopped at beam %0d and slot %0d started", rx_slot, rx_beam, number));
      if (!slot_status.exists(number)) begin
        error($sformatf("beam packet for slot %0d, which was never opened", number));
        rx_slot = -1;
        return;
      end
      if (slot_status[number] != SLOT_WAITING) begin
        error($sformatf("slot %0d sent beam 0 twice or after a skip", number));
        rx_slot = -1;
        return;
      end
      foreach (slot_status[older])
        if (older < number && slot_status[older] == SLOT_WAITING)
          error($sformatf("slot %0d was neither scanned nor reported skipped before slot %0d", older, number));
      if ((slot_allow[number] & ALLOW_BEAMS) == 0)
        error($sformatf("slot %0d sent beams but should have been skipped", number));
      if (pause_surely_between(slot_close[number], cycle - 80))
        error($sformatf("slot %0d was scanned although pause was set between its close and its scan", number));
      slot_status[number] = SLOT_RECEIVING;
      slot_first_beam[number] = cycle;
      rx_slot = number;
      rx_beam = 0;
    end
    if (rx_slot < 0)
      return;
    if (number != rx_slot || beam != rx_beam) begin
      error($sformatf("beam packet %0d of slot %0d arrived where beam %0d of slot %0d was due",
                      beam, number, rx_beam, rx_slot));
      rx_slot = -1;
      return;
    end
    check_beam(number, beam, packet);
    cot_beam(beam, packet[30:24] != 0);
    rx_beam++;
    if (rx_beam == BEAMS) begin
      slot_status[number] = SLOT_DONE;
      slots_complete++;
      // Only a window that found the projection engine idle is timed
      if (last_slot_done < slot_close[number]) begin
        if (cycle - slot_last_vector[number] > latency_max)
          latency_max = cycle - slot_last_vector[number];
        latency_windows++;
      end
      last_slot_done = cycle;
      rx_slot = -1;
      last_beam_slot = number;
    end
  endfunction

  // The mantissa of one entry, from the model's expected packet when the
  // entry is a whole codebook version, else from the snapshot
  function automatic bit mantissa_allowed(int window, int subband, int beam, longint seen, output longint shown);
    longint now_part [WORDS];
    longint old_part [WORDS];
    int either [$];
    longint base;
    int version;
    version = -1;
    for (int v = 0; v < VERSIONS && version < 0; v++) begin
      bit same;
      same = cb_file_loaded[v];
      for (int k = 0; k < WORDS && same; k++)
        same = cb_now[subband][8 * beam + k] === cb_file[v][subband][8 * beam + k];
      if (same)
        version = v;
    end
    base = 0;
    for (int k = 0; k < WORDS; k++) begin
      int a;
      a = 8 * beam + k;
      now_part[k] = project_word(window, subband, k, cb_now[subband][a]);
      if (cb_state[subband][a] == CB_EITHER) begin
        old_part[k] = project_word(window, subband, k, cb_old[subband][a]);
        if (old_part[k] != now_part[k])
          either.push_back(k);
      end
      base += now_part[k];
    end
    if (version >= 0) begin
      load_expected_file(version, window);
      if (exp_loaded[version][window])
        base = beat_mantissa(exp_line[version][window][beam], subband);
    end
    shown = base;
    if (seen == base)
      return 1;
    for (int combo = 1; combo < (1 << either.size()); combo++) begin
      longint sum;
      sum = base;
      foreach (either[i])
        if (combo[i])
          sum += old_part[either[i]] - now_part[either[i]];
      if (seen == sum)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit entry_known(int subband, int beam);
    for (int k = 0; k < WORDS; k++)
      if (cb_state[subband][8 * beam + k] == CB_UNKNOWN)
        return 0;
    return 1;
  endfunction

  function automatic bit entry_exact(int subband, int beam);
    for (int k = 0; k < WORDS; k++)
      if (cb_state[subband][8 * beam + k] != CB_EXACT)
        return 0;
    return 1;
  endfunction

  function automatic void check_beam(int number, int beam, logic [383:0] packet);
    int window;
    longint mantissa [SUBBANDS];
    longint energy [SUBBANDS];
    longint wideband;
    logic [6:0] expected;
    logic [6:0] seen;
    bit numbers_known;
    bit all_exact;
    int version;
    window = slot_window[number];

    if (packet[7] !== 1'b0 || packet[31] !== 1'b0 || packet[63:56] !== 0 || packet[127:113] !== 0
        || packet[255:230] !== 0 || packet[383:358] !== 0)
      error($sformatf("slot %0d beam %0d: bits outside the fields are set: %h", number, beam, packet));

    numbers_known = 1;
    wideband = 0;
    for (int s = 0; s < SUBBANDS; s++) begin
      mantissa[s] = beat_mantissa(packet, s);
      if (beat_exponent(packet, s) != snap_exp[window][s])
        error($sformatf("slot %0d beam %0d sub-band %0d: exponent %0d, model %0d",
                        number, beam, s, beat_exponent(packet, s), snap_exp[window][s]));
      if ($isunknown(packet[128 + 128 * (s / 3) + 34 * (s % 3) +: 34]))
        numbers_known = 0;
      energy[s] = subband_energy(mantissa[s], beat_exponent(packet, s));
      wideband += energy[s];
    end

    // Mantissas against the model
    all_exact = 1;
    for (int s = 0; s < SUBBANDS; s++) begin
      longint shown;
      if (!entry_known(s, beam)) begin
        all_exact = 0;
        continue;
      end
      if (!entry_exact(s, beam))
        all_exact = 0;
      if (!mantissa_allowed(window, s, beam, mantissa[s], shown))
        error($sformatf("slot %0d (window %0d) beam %0d sub-band %0d: mantissa %0d, model %0d%s",
                        number, window, beam, s, mantissa[s], shown,
                        entry_exact(s, beam) ? "" : " (or a mix of old and new words)"));
    end

    // Wideband sum and decisions against the packet's own energies
    if (numbers_known) begin
      if (beat_wideband(packet) != wideband)
        error($sformatf("slot %0d beam %0d: wideband energy %0d, sum of sub-bands %0d",
                        number, beam, beat_wideband(packet), wideband));
      seen = packet[30:24];
      expected = decide(energy, thr_sb_now[beam], thr_wb_now[beam]);
      if (seen[5:0] !== expected[5:0]) begin
        logic [6:0] other;
        other = decide(energy, thr_sb_old[beam], thr_wb_old[beam]);
        if (!thr_sb_either[beam] || seen[5:0] !== other[5:0])
          error($sformatf("slot %0d beam %0d: sub-band decisions %b, expected %b", number, beam, seen[5:0], expected[5:0]));
      end
      if (seen[6] !== expected[6]) begin
        logic [6:0] other;
        other = decide(energy, thr_sb_old[beam], thr_wb_old[beam]);
        if (!thr_wb_either[beam] || seen[6] !== other[6])
          error($sformatf("slot %0d beam %0d: wideband decision %b, expected %b", number, beam, seen[6], expected[6]));
      end
    end

    // Whole packet against the model's line
    version = -1;
    if (all_exact && thr_file_loaded && thr_sb_now[beam] == thr_file_sb[beam]
        && thr_wb_now[beam] == thr_file_wb[beam] && !thr_sb_either[beam] && !thr_wb_either[beam]) begin
      for (int v = 0; v < VERSIONS && version < 0; v++) begin
        bit same;
        same = cb_file_loaded[v];
        for (int s = 0; s < SUBBANDS && same; s++)
          for (int k = 0; k < WORDS && same; k++)
            same = cb_now[s][8 * beam + k] === cb_file[v][s][8 * beam + k];
        if (same)
          version = v;
      end
    end
    if (version >= 0) begin
      logic [383:0] model;
      load_expected_file(version, window);
      model = exp_line[version][window][beam];
      model[23:8] = 16'(number);
      if (packet !== model)
        error($sformatf("slot %0d beam %0d: packet %h, model (v%0d, window %0d) %h",
                        number, beam, packet, version, window, model));
      checked_packets++;
    end
    checked_beams++;
  endfunction

  // ------------------------------------------------------------------
  // COT requests and the predictor

  bit          cot_enable;
  int          cot_percent = 2;
  int          cot_beams [$];
  logic [31:0] cot_pending [$];
  bit          cot_fired;

  int          pred_counter [BEAMS];
  bit          pred_busy [BEAMS];
  bit          pred_pair_valid [8][4];
  int          pred_pair_a [8][4];
  int          pred_pair_b [8][4];
  int          cot_grants;
  int          high_count_lookups;
  int          cot_refusals [4];

  function automatic void cot_reset();
    for (int b = 0; b < BEAMS; b++) begin
      pred_counter[b] = 3;
      pred_busy[b] = 1;
    end
    for (int c = 0; c < 8; c++)
      for (int p = 0; p < 4; p++)
        pred_pair_valid[c][p] = 0;
    cot_pending = {};
  endfunction

  function automatic logic [31:0] cot_request();
    logic [31:0] word;
    int pick;
    int a;
    int b;
    word = random32();
    pick = random_range(0, 99);
    a = cot_beams.size() > 0 ? cot_beams[random_range(0, cot_beams.size() - 1)] : 0;
    b = cot_beams.size() > 0 ? cot_beams[random_range(0, cot_beams.size() - 1)] : 0;
    word[22:16] = 7'(a);
    word[14:8] = 7'(b);
    if (pick < 70)
      word[31:28] = 4'd1;
    else if (pick < 90)
      word[31:28] = 4'd2;
    else if (word[31:28] inside {4'd1, 4'd2})
      word[31:28] = 4'd0;
    return word;
  endfunction

  always @(posedge core_clk)
    if (cot_valid && cot_ready === 1'b1) begin
      cot_pending.push_back(cot_data);
      cot_fired = 1;
    end

  always @(negedge core_clk) begin
    if (cot_fired) begin
      cot_valid = 0;
      cot_fired = 0;
    end
    if (!cot_valid && cot_enable && random_range(0, 99) < cot_percent) begin
      cot_data = cot_request();
      cot_valid = 1;
    end
  end

  task automatic cot_send(logic [31:0] word);
    @(negedge core_clk);
    cot_data = word;
    cot_valid = 1;
    while (cot_valid || cot_pending.size() > 0)
      @(negedge core_clk);
  endtask

  task automatic cot_quiet();
    cot_enable = 0;
    while (cot_valid || cot_pending.size() > 0)
      @(negedge core_clk);
  endtask

  function automatic void cot_beam(int beam, bit busy);
    pred_busy[beam] = busy;
    if (!busy && pred_counter[beam] > 0)
      pred_counter[beam]--;
  endfunction

  function automatic void cot_reply(logic [127:0] beat);
    logic [31:0] request;
    logic [127:0] expected;
    int c;
    int p;
    int a;
    int b;
    bit grant;
    int reason;
    cot_replies++;
    if (cot_pending.size() == 0) begin
      error($sformatf("COT reply %h without a request", beat));
      return;
    end
    request = cot_pending.pop_front();
    c = int'(request[27:25]);
    p = int'(request[24:23]);
    a = int'(request[22:16]);
    b = int'(request[14:8]);
    if (a != 2 && pred_counter[2] inside {[4:7]})
      high_count_lookups++;
    expected = '0;
    expected[31:0] = request;
    expected[47:40] = 8'(pred_counter[a]);
    expected[55:48] = 8'(pred_counter[b]);
    expected[56] = pred_busy[a];
    expected[57] = pred_busy[b];
    grant = 0;
    reason = 0;
    case (request[31:28])
      4'd1: begin
        if (pred_pair_valid[c][p])
          reason = 2;
        else if (pred_counter[a] != 0 || pred_counter[b] != 0 || pred_busy[a] || pred_busy[b])
          reason = 1;
        else begin
          grant = 1;
          pred_pair_valid[c][p] = 1;
          pred_pair_a[c][p] = a;
          pred_pair_b[c][p] = b;
          pred_counter[a] = int'(backoff_value);
          pred_counter[b] = int'(backoff_value);
        end
      end
      4'd2: begin
        grant = 1;
        for (int q = 0; q < 4; q++)
          pred_pair_valid[c][q] = 0;
      end
      default: reason = 3;
    endcase
    expected[32] = grant;
    expected[34:33] = 2'(reason);
    if (grant)
      cot_grants++;
    else
      cot_refusals[reason]++;
    if (beat !== expected)
      error($sformatf("COT reply %h, predicted %h (request %h)", beat, expected, request));
  endfunction

  task automatic check_cot_registers(int beams [$]);
    foreach (beams[i])
      check_reg(0, REG_BEAM_ST + 16'(beams[i]), {23'd0, pred_busy[beams[i]], 8'(pred_counter[beams[i]])});
    for (int c = 0; c < 8; c++)
      for (int p = 0; p < 4; p++)
        if (pred_pair_valid[c][p])
          check_reg(0, REG_COT_PAIR + 16'(4 * c + p),
                    {1'b1, 16'd0, 7'(pred_pair_a[c][p]), 1'b0, 7'(pred_pair_b[c][p])});
        else
          check_reg(0, REG_COT_PAIR + 16'(4 * c + p), 32'd0, 32'h8000_0000);
  endtask

  // ------------------------------------------------------------------
  // Test steps

  task automatic start_run(bit random_start = 0);
    core_registers_reset();
    cot_reset();
    if (random_start) begin
      core_rst_n = 1;
      ring_rst_n = 1;
      wait_cycles(40);
      fork
        core_reset_pulse(136);
        begin
          wait_cycles(random_range(0, 60));
          ring_reset_pulse(16);
        end
      join
    end else begin
      fork
        begin
          #(136 * core_period + random_range(0, 4000) * 0.001);
          core_rst_n = 1;
          core_reset_end = $realtime;
        end
        begin
          #(16 * ring_period + random_range(0, 4000) * 0.001);
          ring_rst_n = 1;
        end
      join
    end
    wait_ring(2);
    monitor_on = 1;
  endtask

  // Waits until every opened slot has been reported and the ring is idle
  task automatic drain(int limit = 20000);
    int waited;
    bit open;
    wait_slots_driven();
    waited = 0;
    do begin
      wait_cycles(16);
      waited += 16;
      open = 0;
      foreach (slot_status[n])
        if (slot_status[n] == SLOT_WAITING || slot_status[n] == SLOT_RECEIVING)
          open = 1;
    end while ((open || !u_ring.idle() || cot_pending.size() > 0) && waited < limit);
    if (open)
      foreach (slot_status[n])
        if (slot_status[n] == SLOT_WAITING || slot_status[n] == SLOT_RECEIVING)
          error($sformatf("slot %0d (window %0d) never completed", n, slot_window[n]));
    if (cot_pending.size() > 0)
      error($sformatf("%0d COT requests were never answered", cot_pending.size()));
    wait_cycles(40);
    if (res_tvalid === 1'b1)
      error("the stream still sends after every slot was reported");
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  task automatic wait_paused();
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      reg_read(0, REG_STATUS, status);
      if (status[0])
        return;
    end
    error("STATUS.paused never read 1");
  endtask

  task automatic setup_short_windows();
    reg_write(0, REG_WINDOW, 256);
  endtask

  task automatic check_codebook_counts();
    logic [31:0] value;
    for (int s = 0; s < SUBBANDS; s++) begin
      reg_read(s + 1, REG_CB_COUNT, value);
      if (int'(value[15:0]) < cb_count_low[s] % 65536 || int'(value[15:0]) > cb_count_high[s] % 65536)
        error($sformatf("CB_COUNT of sub-band %0d reads %0d, expected %0d to %0d", s, value[15:0],
                        cb_count_low[s], cb_count_high[s]));
    end
  endtask

  task automatic check_info();
    logic [31:0] value;
    for (int s = 0; s < SUBBANDS; s++) begin
      reg_read(s + 1, REG_INFO, value);
      if (value !== 32'(lanes))
        error($sformatf("INFO of sub-band %0d reads %h; the case files are for %0d lanes", s, value, lanes));
    end
  endtask

  task automatic check_skips();
    check_reg(0, REG_SKIPS, {16'(skip_paused_seen), 16'(skip_overrun_seen)});
  endtask

  task automatic check_reset_values(int beams [$]);
    check_reg(0, REG_CTRL, RESET_CTRL);
    check_reg(0, REG_WINDOW, RESET_WINDOW);
    check_reg(0, REG_SLOT, 0);
    check_reg(0, REG_SKIPS, 0);
    check_reg(0, REG_BACKOFF, RESET_BACKOFF);
    foreach (beams[i]) begin
      check_reg(0, REG_THR_SB + 16'(beams[i]), RESET_THR);
      check_reg(0, REG_THR_WB + 16'(beams[i]), RESET_THR);
      check_reg(0, REG_BEAM_ST + 16'(beams[i]), RESET_BEAM_ST);
    end
    for (int s = 0; s < SUBBANDS; s++)
      check_reg(s + 1, REG_CB_COUNT, 0);
  endtask

  // ------------------------------------------------------------------
  // Runs

  int full_subband;
  int ring_open_thresholds [$];
  longint workload_start;
  longint workload_end;
  longint workload_beats;
  int workload_slots;

  // One partition full, eight entries in the others, every threshold
  task automatic load_acceptance_set(int version);
    int beams [$];
    foreach (BOUNDARY_BEAMS[i])
      beams.push_back(BOUNDARY_BEAMS[i]);
    for (int b = 0; b < BEAMS; b++)
      queue_thresholds(b);
    load_beams(beams, version, full_subband);
    run_work();
    settle();
  endtask

  task automatic run_acceptance();
    full_subband = seed % SUBBANDS;
    load_acceptance_set(0);
    slot_period = 6750;
    slot_plan = '{0, 1};
    drain();
    check_reg(0, REG_SLOT, 2);
    check_skips();
    check_codebook_counts();
    check_info();
    if (checked_packets != 2 * 8 * BEAMS / 8 * 1 && checked_packets < 16)
      error($sformatf("only %0d packets were compared whole with the model", checked_packets));

    // Every threshold reads back as loaded
    for (int b = 0; b < BEAMS; b++) begin
      check_reg(0, REG_THR_SB + 16'(b), thr_file_sb[b]);
      check_reg(0, REG_THR_WB + 16'(b), thr_file_wb[b]);
    end
  endtask

  task automatic run_workload();
    longint beats_before;
    full_subband = (seed + 3) % SUBBANDS;
    hold_data = 1;
    load_acceptance_set(0);
    foreach (BOUNDARY_BEAMS[i])
      cot_beams.push_back(BOUNDARY_BEAMS[i]);
    cot_percent = 1;
    cot_enable = 1;
    slot_period = 6750;
    wait_cycles(8);
    next_strobe = cycle + 4;
    workload_start = next_strobe;
    beats_before = stream_beats;
    slot_plan = '{0, 1, 0, 1};
    wait_slots_driven();
    while (slot_status.exists(FIRST_SLOT + 3) && slot_status[FIRST_SLOT + 3] != SLOT_DONE
           && cycle < workload_start + 5 * 6750)
      @(negedge core_clk);
    workload_end = cycle;
    workload_beats = stream_beats - beats_before;
    workload_slots = slots_complete;
    cot_quiet();
    drain();
    check_reg(0, REG_SLOT, 4);
    check_skips();
    check_codebook_counts();
  endtask

  // From the last beat of a scan's beam 0 to the strobe whose window closes in
  // the cycle after that scan ends, with 256-cycle windows and no holds,
  // measured once with a monitor on the slot controller
  localparam int SCAN_END_STROBE = 752;

  task automatic run_backpressure();
    int beams [$];
    int skipped_in_hold;
    bit skipping;
    int first;
    beams = '{0, 127};
    setup_short_windows();
    foreach (beams[i])
      queue_thresholds(beams[i]);
    load_beams(beams, 0);
    run_work();
    settle();

    slot_period = 1400;
    slot_plan = '{2, 3, 4, 5, 6, 7, 8, 9, 2, 3};
    // Hold the stream from just after slot 1 closes, over the closes of slots 2, 3 and 4
    while (!slot_close.exists(FIRST_SLOT + 1) || cycle < slot_close[FIRST_SLOT + 1] + 60)
      @(negedge core_clk);
    ready_mode = READY_LOW;
    allow_default = ALLOW_BEAMS | ALLOW_SKIP_OVERRUN;
    while (!slot_close.exists(FIRST_SLOT + 4) || cycle < slot_close[FIRST_SLOT + 4] + 300)
      @(negedge core_clk);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    while (!slot_close.exists(FIRST_SLOT + 5) || cycle < slot_strobe[FIRST_SLOT + 5] + 2)
      @(negedge core_clk);
    allow_default = ALLOW_BEAMS;
    drain(40000);

    // Slot 2 has buffer B free, so only a later window may be dropped
    if (slot_status.exists(FIRST_SLOT + 2) && slot_status[FIRST_SLOT + 2] != SLOT_DONE)
      error("the window after the held scan was dropped although buffer B was free when it closed");
    skipping = 0;
    skipped_in_hold = 0;
    for (int n = FIRST_SLOT + 2; n <= FIRST_SLOT + 5; n++)
      if (slot_status.exists(n)) begin
        if (slot_status[n] == SLOT_SKIPPED) begin
          skipping = 1;
          skipped_in_hold++;
        end else if (skipping && n <= FIRST_SLOT + 4) begin
          error($sformatf("slot %0d was scanned after an earlier slot of the same hold was dropped", n));
        end
      end
    if (skipped_in_hold == 0)
      error("no window was dropped while the stream was held for three slots");
    check_skips();
    check_reg(0, REG_SLOT, 10);

    // Windows that close one cycle after, in and one cycle before the cycle in
    // which a scan ends while the other buffer waits full. Each is placed from
    // the first beam of the scan that it meets. Whether a window closing there
    // finds a free buffer is left to the design, so it may also be dropped.
    ready_mode = READY_ALWAYS;
    wait_cycles(8);
    first = int'(slot_next);
    slot_period = 300;
    next_strobe = cycle + 4;
    slot_plan = '{2, 3};
    wait_slots_driven();
    allow_default = ALLOW_BEAMS | ALLOW_SKIP_OVERRUN;
    for (int i = 0; i < 3; i++) begin
      while (slot_status[first + i] == SLOT_WAITING)
        @(negedge core_clk);
      if (!slot_first_beam.exists(first + i))
        break;
      next_strobe = slot_first_beam[first + i] + SCAN_END_STROBE + 1 - i;
      slot_plan = '{4 + i};
      wait_slots_driven();
    end
    allow_default = ALLOW_BEAMS;
    drain();
    if (slot_status[first] != SLOT_DONE || slot_status[first + 1] != SLOT_DONE)
      error($sformatf("slots %0d and %0d should both be scanned", first, first + 1));
    check_skips();
  endtask

  // Words written during one scan phase, by beam and word range
  task automatic queue_phase_words(int subband, int phase, int version);
    int plan_beam [4][4];
    int plan_first [4][4];
    int plan_count [4][4];
    int beams [4];
    beams = '{5, 40, 77, 100};
    // phase p: entries in the banks that the scan is not reading, and one in its own
    plan_beam  = '{'{40, 77, 100, -1}, '{5, 77, 100, -1}, '{5, 40, 100, -1}, '{5, 40, 77, 100}};
    plan_first = '{'{0, 0, 0, 0}, '{0, 3, 2, 0}, '{3, 3, 4, 0}, '{6, 6, 6, 6}};
    plan_count = '{'{3, 3, 2, 0}, '{3, 3, 2, 0}, '{3, 3, 2, 0}, '{2, 2, 2, 2}};
    for (int i = 0; i < 4; i++) begin
      work_t item;
      if (plan_beam[phase][i] < 0)
        continue;
      for (int k = plan_first[phase][i]; k < plan_first[phase][i] + plan_count[phase][i]; k++) begin
        item.op = OP_CB_WRITE;
        item.hop = 3'(subband + 1);
        item.address = 16'(8 * plan_beam[phase][i] + k);
        item.data = cb_file[version][subband][8 * plan_beam[phase][i] + k];
        work_queue.push_back(item);
      end
    end
  endtask

  task automatic cbwrite_during_scan(int number, int version);
    longint scan_start;
    while (!slot_close.exists(number) || cycle < slot_close[number])
      @(negedge core_clk);
    scan_start = slot_close[number] + 20;
    for (int phase = 0; phase < 4; phase++) begin
      // Send ahead of the phase by the ring's transit time
      wait_until_cycle(scan_start + 256 * phase + 24);
      queue_phase_words(full_subband, phase, version);
      fork
        run_work(2);
      join_none
    end
    wait_cycles(600);
    while (work_queue.size() > 0 || !u_ring.idle())
      @(negedge core_clk);
  endtask

  task automatic run_cbwrite();
    int beams [$];
    full_subband = seed % SUBBANDS;
    load_codebook_file(1);
    beams = '{0, 5, 31, 32, 40, 63, 64, 77, 95, 96, 100, 127};
    setup_short_windows();
    for (int b = 0; b < BEAMS; b++)
      queue_thresholds(b);
    load_beams(beams, 0, full_subband);
    run_work();
    settle();

    slot_period = 1400;
    slot_plan = '{2, 3, 4, 5, 6};
    // Slot 0 checks v0; slot 1 is scanned while v1 goes in; slot 2 checks
    // v1 in full; slot 3 is scanned while v0 goes back; slot 4 checks v0.
    cbwrite_during_scan(FIRST_SLOT + 1, 1);
    wait_slot_reported(FIRST_SLOT + 1);
    settle();
    cbwrite_during_scan(FIRST_SLOT + 3, 0);
    wait_slot_reported(FIRST_SLOT + 3);
    settle();
    drain();
    check_codebook_counts();
  endtask

  function automatic void complement_entry(int subband, int beam, output logic [95:0] data [WORDS]);
    for (int k = 0; k < WORDS; k++)
      data[k] = ~cb_file[0][subband][8 * beam + k];
  endfunction

  task automatic wait_scan_start(int number);
    while (!slot_close.exists(number) || cycle < slot_close[number] + 24)
      @(negedge core_clk);
  endtask

  task automatic wait_slot_reported(int number);
    while (!slot_status.exists(number) || slot_status[number] == SLOT_WAITING
           || slot_status[number] == SLOT_RECEIVING)
      @(negedge core_clk);
  endtask

  // First slot whose window closes far enough ahead that a CTRL write just
  // made cannot be in doubt at its close
  function automatic int next_clean_slot();
    if (next_strobe + window_length_effective() - cycle < 120)
      return int'(slot_next) + 1;
    return int'(slot_next);
  endfunction

  task automatic run_rewrite();
    int beams [$];
    logic [95:0] data [WORDS];
    int number;
    int held_slot;
    beams = '{0, 5, 32, 40, 77, 100, 127};
    full_subband = seed % SUBBANDS;
    load_codebook_file(1);
    load_codebook_file(2);
    setup_short_windows();
    foreach (beams[i])
      queue_thresholds(beams[i]);
    load_beams(beams, 0);
    run_work();
    settle();
    slot_period = 1400;
    slot_auto = 1;

    // Slot 0 checks v0. Pause is set at slot 1's beam 0 and beam 32 is
    // rewritten only once STATUS.paused reads 1, so slot 1 sees the old
    // entry in full.
    wait_scan_start(FIRST_SLOT + 1);
    set_ctrl(32'h3);
    wait_paused();
    for (int s = 0; s < SUBBANDS; s++) begin
      complement_entry(s, 32, data);
      queue_entry_data(s, 32, data);
    end
    run_work();
    wait_paused();
    settle();
    set_ctrl(32'h1);

    // Pause set at beam 0 and beam 32 restored at once, without waiting:
    // each word of that scan's beam 32 may be old or new.
    number = next_clean_slot();
    wait_scan_start(number);
    set_ctrl(32'h3);
    queue_entry(full_subband, 32, 0);
    for (int s = 0; s < SUBBANDS; s++)
      if (s != full_subband)
        queue_entry(s, 32, 0);
    run_work(3);
    wait_paused();
    settle();
    set_ctrl(32'h1);

    // Beam 5 rewritten during a scan with no pause at all
    number = next_clean_slot();
    wait_scan_start(number);
    for (int s = 0; s < SUBBANDS; s++)
      queue_entry(s, 5, 1);
    run_work(4);
    wait_slot_reported(number);
    settle();

    // Long pause, set while a scan runs and the other buffer is full: a
    // short period makes the next window close during the scan.
    number = int'(slot_next) + 1;
    while (int'(slot_next) < number)
      @(negedge core_clk);
    slot_period = 700;
    while (int'(slot_next) < number + 1)
      @(negedge core_clk);
    slot_period = 1400;
    held_slot = number + 1;
    while (!slot_close.exists(held_slot) || cycle < slot_close[held_slot] + 30)
      @(negedge core_clk);
    set_ctrl(32'h3);
    wait_paused();
    while (int'(slot_next) < held_slot + 4 || !driving_window || cycle < next_strobe - slot_period + 60)
      @(negedge core_clk);
    set_ctrl(32'h1);

    // A word then its complement: beams 5, 40, 77 and 100 take v0 and then
    // v2 in one partition, beam 5 goes back to v0 in the others.
    set_ctrl(32'h3);
    wait_paused();
    foreach (REWRITE_BEAMS[i])
      for (int k = 0; k < WORDS; k++) begin
        cb_write(full_subband, 8 * REWRITE_BEAMS[i] + k, cb_file[0][full_subband][8 * REWRITE_BEAMS[i] + k]);
        cb_write(full_subband, 8 * REWRITE_BEAMS[i] + k, cb_file[2][full_subband][8 * REWRITE_BEAMS[i] + k]);
      end
    for (int s = 0; s < SUBBANDS; s++)
      if (s != full_subband)
        queue_entry(s, 5, 0);
    run_work();
    wait_paused();
    settle();
    set_ctrl(32'h1);
    number = next_clean_slot();
    wait_slot_reported(number + 1);
    slot_auto = 0;
    drain();

    if (slot_status[held_slot - 1] != SLOT_DONE || slot_status[held_slot] != SLOT_SKIPPED)
      error($sformatf("slot %0d should be scanned and slot %0d dropped for pause", held_slot - 1, held_slot));
    if (skip_paused_seen < 5)
      error($sformatf("only %0d slots were reported skipped for pause", skip_paused_seen));
    check_skips();
    check_codebook_counts();
  endtask

  task automatic run_cot();
    int beams [$];
    int checked [$];
    beams = '{0, 31, 32, 127};
    checked = '{0, 2, 31, 32, 127};
    setup_short_windows();
    // Beam 2 keeps the reset thresholds and stays out of the random requests, so
    // it is never busy and its counter runs down to 0 for the directed grant below
    foreach (beams[i])
      queue_thresholds(beams[i]);
    load_beams(checked, 0);
    run_work();
    settle();

    cot_beams = beams;
    cot_percent = 3;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    slot_period = 1400;
    slot_plan = '{2, 3, 4, 5, 6, 7, 8, 9, 2, 3, 4, 5};
    cot_enable = 1;

    // A shorter reload once the first grants have been seen
    while (slot_next < 5)
      @(negedge core_clk);
    cot_quiet();
    reg_write(0, REG_BACKOFF, 1);
    cot_enable = 1;

    // A threshold write during a scan flips beam 0's decisions
    while (slot_next < 8)
      @(negedge core_clk);
    wait_scan_start(int'(slot_next) - 1);
    wait_cycles(100);
    reg_write(0, REG_THR_SB + 16'd0, 32'd0);
    wait_slot_reported(int'(slot_next) - 1);
    settle_thresholds();

    wait_slots_driven();
    cot_quiet();
    drain();
    check_cot_registers(checked);
    if (cot_grants == 0 || cot_refusals[1] == 0 || cot_refusals[2] == 0)
      error($sformatf("COT replies did not reach every outcome: %0d granted, refused %0d/%0d/%0d",
                      cot_grants, cot_refusals[1], cot_refusals[2], cot_refusals[3]));

    // Beam 2 paired with itself and reloaded with 6, then the other beams are
    // requested and read while its count stays in 4 to 6
    reg_write(0, REG_BACKOFF, 6);
    cot_send({4'd2, 3'd7, 25'd0});
    cot_send({4'd1, 3'd7, 2'd0, 7'd2, 1'b0, 7'd2, 8'h5A});
    if (pred_counter[2] != 6)
      error($sformatf("the directed COT add on beam 2 left its counter at %0d", pred_counter[2]));
    reg_write(0, REG_BACKOFF, 1);
    high_count_lookups = 0;
    cot_enable = 1;
    slot_plan = '{2, 3};
    wait_slots_driven();
    cot_quiet();
    drain();
    check_cot_registers(checked);
    if (high_count_lookups == 0)
      error("no COT request looked up another beam while beam 2's counter was 4 to 7");
  endtask

  // Ring traffic across the core reset. A request accepted before the
  // reset may be lost, one accepted after it must land, and none may be
  // accepted while the core logic is in reset.
  bit          traffic_on;
  logic [31:0] traffic_allowed [int][$];
  int          traffic_accepted_during;

  always @(posedge core_rst_n)
    for (int b = 64; b < 80; b++)
      traffic_allowed[b] = '{RESET_THR};

  task automatic core_reset_traffic();
    logic [1:0] outcome;
    logic [31:0] value;
    logic [31:0] written;
    bit lost;
    realtime entry_time;
    realtime pass_time;
    int kind;
    int beam;
    int subband;
    int word;
    int address;
    bit early;
    bit late;
    while (traffic_on) begin
      kind = random_range(0, 9);
      beam = 64 + random_range(0, 15);
      subband = random_range(0, SUBBANDS - 1);
      word = random_range(0, WORDS - 1);
      address = 8 * 5 + word;
      written = random32();
      if (kind < 5) begin
        ring_once(OP_WRITE, 0, REG_THR_SB + 16'(beam), {64'd0, written}, outcome, value, lost, entry_time);
        pass_time = entry_time + ring_period;
      end else if (kind < 8) begin
        ring_once(OP_CB_WRITE, subband + 1, 16'(address), cb_file[1][subband][address],
                  outcome, value, lost, entry_time);
        pass_time = entry_time + (subband + 2) * ring_period;
      end else begin
        ring_once(OP_READ, 0, REG_BACKOFF, 96'd0, outcome, value, lost, entry_time);
        pass_time = entry_time + ring_period;
      end
      if (outcome == OUTCOME_ERROR)
        error("a request in the core reset traffic gave an error outcome");
      if (outcome != OUTCOME_ACCEPTED)
        continue;

      if (core_reset_surely_announced(pass_time - ring_period))
        error($sformatf("a request (kind %0d, entered at %t) reached its node %.1f ns after core_rst_n fell and was accepted",
                        kind, entry_time, pass_time - ring_period - core_reset_start));
      early = pass_time + ring_period < core_reset_start || core_reset_start < 0;
      late = core_rst_n && pass_time - ring_period > core_reset_end && core_reset_end > core_reset_start;
      if (!early && !late)
        traffic_accepted_during++;

      if (kind < 5) begin
        if (late)
          traffic_allowed[beam] = '{written};
        else if (!early && core_rst_n)
          traffic_allowed[beam].push_back(written);
        if (late || !core_rst_n || early)
          register_accepted(REG_THR_SB + 16'(beam), written);
      end else if (kind < 8) begin
        if (late) begin
          cb_accepted(subband, address, cb_file[1][subband][address], 1);
          cb_count_low[subband]++;
          cb_count_high[subband]++;
        end else begin
          cb_uncertain(subband, address, cb_file[1][subband][address]);
          if (!early && core_rst_n)
            cb_count_high[subband]++;
        end
      end
    end
  endtask

  // One core reset after one or two writes into the top's node and one partition's node, with
  // a request that reaches its node 18 to 25 ns after core_rst_n falls. That request must be
  // refused, and neither node may carry out its last write again after the release.
  task automatic core_reset_trial(int subband, int index);
    logic [1:0] outcome;
    logic [31:0] value;
    bit lost;
    realtime entry_time;
    realtime decision;
    realtime lead;
    int hop;
    int beam;
    int address;

    // Odd and even transfer counts in turn, so that the handshake stands in both phases
    beam = 96 + index;
    address = index;
    for (int i = 0; i <= index % 2; i++) begin
      reg_write(0, REG_THR_SB + 16'(beam), random32());
      cb_write(subband, address, cb_now[subband][address]);
    end
    wait_cycles(200);

    // Every hop's header reaches its node on the eighth ring edge from here
    hop = index % 2 == 0 ? 0 : subband + 1;
    lead = random_range(19000, 25000) * 0.001;
    @(posedge ring_clk);
    fork
      begin
        #(8 * ring_period - lead);
        core_reset_pulse(136);
      end
      begin
        repeat (7 - hop) @(posedge ring_clk);
        if (hop == 0)
          ring_once(OP_WRITE, 0, REG_THR_SB + 16'(beam), {64'd0, random32()}, outcome, value, lost, entry_time);
        else
          ring_once(OP_CB_WRITE, hop, 16'(address), cb_now[subband][address], outcome, value, lost, entry_time);
      end
    join
    decision = entry_time + hop * ring_period;
    if (!core_reset_surely_announced(decision))
      error($sformatf("the request to hop %0d reached its node %.1f ns after core_rst_n fell, outside the trial's window",
                      hop, decision - core_reset_start));
    else if (lost || outcome !== OUTCOME_REFUSED)
      error($sformatf("hop %0d gave %s to a request that reached it %.1f ns after core_rst_n fell, expected refused",
                      hop, lost ? "no outcome" : $sformatf("outcome %0d", outcome), decision - core_reset_start));

    wait_cycles(200);
    reg_read(0, REG_THR_SB + 16'(beam), value);
    if (value !== RESET_THR)
      error($sformatf("THR_SB of beam %0d reads %h after a core reset, expected %h", beam, value, RESET_THR));
    reg_read(subband + 1, REG_CB_COUNT, value);
    if (value[15:0] !== 16'd0)
      error($sformatf("CB_COUNT of sub-band %0d reads %0d after a core reset, expected 0", subband, value[15:0]));
  endtask

  task automatic run_core_reset();
    int beams [$];
    int reset_cycles;
    logic [1:0] outcome;
    logic [31:0] value;
    bit lost;
    realtime entry_time;
    logic [31:0] first_value;
    int completed;
    int subband;
    beams = '{0, 5, 127};
    load_codebook_file(1);
    setup_short_windows();
    reg_write(0, REG_BACKOFF, 6);
    // Beam 5 keeps the reset thresholds, so it is never busy and its
    // counter runs down to a grant before the reset
    queue_thresholds(0);
    queue_thresholds(127);
    load_beams(beams, 0);
    run_work();
    settle();

    cot_beams = '{5};
    cot_percent = 2;
    cot_enable = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    slot_period = 1400;
    slot_plan = '{2, 3, 4, 5, 6, 7};

    // Reset during slot 5's scan, with ring traffic and COT requests going on
    wait_scan_start(FIRST_SLOT + 4);
    wait_cycles(random_range(0, 600));
    traffic_on = 1;
    fork
      core_reset_traffic();
      begin
        // The stream runs free, and the reset comes as beam 124 of slot 5 leaves. Beams
        // 125 to 127 are then due within 24 cycles, before the reset is applied at least
        // 32 cycles after the pins, so the scan must complete and its last beam is checked.
        ready_mode = READY_ALWAYS;
        while (!(rx_slot == FIRST_SLOT + 4 && rx_beam >= 125))
          @(negedge core_clk);
        reset_cycles = random_range(200, 400);
        slot_plan = {};
        completed = slots_complete;
        core_reset_pulse(reset_cycles);
        if (slots_complete != completed + 1)
          error("the scan of slot 5 stopped between core_rst_n falling and the reset taking hold");
        // First ring cycle after the release
        ring_once(OP_WRITE, 0, REG_THR_SB + 16'd80, {64'd0, 32'h1357_9BDF}, outcome, value, lost, entry_time);
        first_value = outcome == OUTCOME_ACCEPTED ? 32'h1357_9BDF : RESET_THR;
        if (outcome == OUTCOME_ACCEPTED)
          register_accepted(REG_THR_SB + 16'd80, 32'h1357_9BDF);
        wait_cycles(400);
        traffic_on = 0;
      end
    join
    cot_quiet();
    ready_mode = READY_ALWAYS;
    settle();

    // Reset values, apart from what was accepted after the release
    check_reg(0, REG_CTRL, RESET_CTRL);
    check_reg(0, REG_STATUS, 0, 32'hF);
    check_reg(0, REG_WINDOW, RESET_WINDOW);
    check_reg(0, REG_SLOT, 0);
    check_reg(0, REG_SKIPS, 0);
    check_reg(0, REG_BACKOFF, RESET_BACKOFF);
    check_reg(0, REG_THR_SB + 16'd80, first_value);
    foreach (beams[i]) begin
      check_reg(0, REG_THR_SB + 16'(beams[i]), RESET_THR);
      check_reg(0, REG_THR_WB + 16'(beams[i]), RESET_THR);
      check_reg(0, REG_BEAM_ST + 16'(beams[i]), RESET_BEAM_ST);
    end
    for (int b = 64; b < 80; b++) begin
      reg_read(0, REG_THR_SB + 16'(b), value);
      if (!(value inside {traffic_allowed[b]}))
        error($sformatf("THR_SB of beam %0d reads %h after the core reset traffic", b, value));
    end
    for (int i = 0; i < 32; i++)
      check_reg(0, REG_COT_PAIR + 16'(i), 0, 32'h8000_0000);
    check_codebook_counts();
    settle_thresholds();

    // Requests around short core resets
    subband = random_range(0, SUBBANDS - 1);
    for (int i = 0; i < 4; i++)
      core_reset_trial(subband, i);

    // Full function with the kept codebook
    setup_short_windows();
    foreach (beams[i])
      queue_thresholds(beams[i]);
    run_work();
    wait_cycles(100);
    settle_thresholds();
    cot_enable = 1;
    slot_plan = '{4, 9};
    wait_slots_driven();
    cot_quiet();
    drain();
  endtask

  // Ring reset during one transfer, the reset placed at an offset from
  // the packet's entry
  localparam int RING_READY_EDGE = 16;

  int ring_probe_beams [$];

  function automatic logic [95:0] other_version(int subband, int address);
    return cb_now[subband][address] === cb_file[0][subband][address]
           ? cb_file[1][subband][address] : cb_file[0][subband][address];
  endfunction

  task automatic ring_reset_trial(int hop, int transfers, bit write, int offset, int index);
    logic [31:0] value;
    logic [1:0] outcome;
    bit lost;
    realtime entry_time;
    longint entry;
    int beam;
    int word;
    int subband;
    logic [95:0] data;
    logic [15:0] address;
    logic [3:0] op;
    logic [3:0] probe_op;
    logic [15:0] probe_address;
    logic [95:0] probe_data;
    logic [1:0] probe_outcome;
    bit probe_lost;
    longint probe_edge;

    // Completed transfers first, so that the handshake toggles stand at odd or even
    for (int i = 0; i < transfers; i++)
      if (hop == 0)
        reg_read(0, REG_BACKOFF, value);
      else
        reg_read(hop, REG_CB_COUNT, value);

    subband = hop - 1;
    beam = 16 + index % 48;
    word = index % WORDS;
    if (!write) begin
      op = OP_READ;
      address = hop == 0 ? REG_STATUS : REG_INFO;
      data = '0;
    end else if (hop == 0) begin
      op = OP_WRITE;
      address = REG_THR_SB + 16'(beam);
      data = {64'd0, random32()};
    end else begin
      op = OP_CB_WRITE;
      address = 16'(8 * 5 + word);
      data = other_version(subband, 8 * 5 + word);
    end

    // The write on the 16th edge after the release: a threshold at the top, and in a
    // partition the word that the trial wrote, put back to its value from before the trial
    if (hop == 0) begin
      probe_op = OP_WRITE;
      probe_address = REG_THR_WB + 16'(beam);
      probe_data = {64'd0, random32()};
    end else begin
      probe_op = OP_CB_WRITE;
      probe_address = 16'(8 * 5 + word);
      probe_data = write ? cb_now[subband][8 * 5 + word] : other_version(subband, 8 * 5 + word);
    end

    @(negedge ring_clk);
    entry = ring_cycle + 1 + (offset < 0 ? -offset : 0);
    fork
      begin
        u_ring.allow_in_reset = 1;
        while (ring_cycle < entry)
          @(negedge ring_clk);
        ring_once(op, hop, address, data, outcome, value, lost, entry_time);
      end
      begin
        while (ring_cycle < entry + offset)
          @(negedge ring_clk);
        ring_rst_n = 0;
        wait_ring(16);
        ring_rst_n = 1;
        fork
          // A read in the cycle of the release finds no result, if it is not lost
          begin
            logic [1:0] early_outcome;
            logic [31:0] early_value;
            bit early_lost;
            realtime early_time;
            ring_once(OP_READ, 0, REG_CTRL, 96'd0, early_outcome, early_value, early_lost, early_time);
            if (early_outcome == OUTCOME_ACCEPTED || early_outcome == OUTCOME_ERROR)
              error($sformatf("a read of CTRL sent at a ring reset release gave outcome %0d", early_outcome));
          end
          begin
            ring_once_at(RING_READY_EDGE, probe_op, hop, probe_address, probe_data, probe_outcome,
                         value, probe_lost, entry_time);
            probe_edge = last_start_edge;
          end
        join
      end
    join
    u_ring.allow_in_reset = 0;

    if (write && outcome != OUTCOME_REFUSED && outcome != OUTCOME_ERROR) begin
      if (hop == 0) begin
        thr_sb_old[beam] = thr_sb_now[beam];
        thr_sb_now[beam] = data[31:0];
        thr_sb_either[beam] = 1;
        ring_open_thresholds.push_back(beam);
      end else begin
        cb_uncertain(subband, 8 * 5 + word, data);
        cb_count_high[subband]++;
      end
    end
    if (outcome == OUTCOME_ERROR)
      error($sformatf("ring reset trial at hop %0d gave an error outcome", hop));

    // The first cycle in which the ring takes packets again
    if (probe_outcome !== OUTCOME_ACCEPTED || probe_lost || probe_edge != RING_READY_EDGE)
      error($sformatf("op %0d hop %0d address %h entered on edge %0d after a ring reset release: %s",
                      probe_op, hop, probe_address, probe_edge,
                      probe_lost ? "lost" : $sformatf("outcome %0d, expected accepted", probe_outcome)));
    else if (hop == 0) begin
      register_accepted(probe_address, probe_data[31:0]);
      ring_probe_beams.push_back(beam);
    end else begin
      cb_accepted(subband, 8 * 5 + word, probe_data, 1);
      cb_count_low[subband]++;
      cb_count_high[subband]++;
    end

    reg_read(0, REG_CTRL, value);
    if (value !== ctrl_value)
      error($sformatf("CTRL reads %h after a ring reset, expected %h", value, ctrl_value));
  endtask

  task automatic run_ring_reset();
    int beams [$];
    logic [31:0] value;
    int subband;
    int number;
    beams = '{0, 5, 127};
    load_codebook_file(1);
    setup_short_windows();
    reg_write(0, REG_BACKOFF, 4);
    foreach (beams[i])
      queue_thresholds(beams[i]);
    load_beams(beams, 0);
    run_work();
    settle();

    cot_beams = beams;
    cot_percent = 1;
    cot_enable = 1;
    slot_period = 1400;
    for (int i = 0; i < 14; i++)
      slot_plan.push_back(2 + i % 8);

    retry_lost = 1;
    for (int offset = -6; offset <= 9; offset++)
      ring_reset_trial(0, 1 + (offset & 1), 1, offset, offset + 6);
    for (int offset = -6; offset <= 9; offset++)
      ring_reset_trial(3, 1 + (offset & 1), 1, offset, offset + 22);
    for (int hop = 1; hop <= 6; hop++)
      ring_reset_trial(hop, 1 + hop % 2, 0, random_range(-6, 9), hop + 40);

    wait_slots_driven();
    cot_quiet();
    drain();
    check_reg(0, REG_CTRL, 32'h1);
    check_reg(0, REG_WINDOW, 256);
    check_reg(0, REG_BACKOFF, 4);
    foreach (beams[i]) begin
      check_reg(0, REG_THR_SB + 16'(beams[i]), thr_file_sb[beams[i]]);
      check_reg(0, REG_THR_WB + 16'(beams[i]), thr_file_wb[beams[i]]);
    end
    foreach (ring_open_thresholds[i]) begin
      int beam;
      beam = ring_open_thresholds[i];
      reg_read(0, REG_THR_SB + 16'(beam), value);
      if (value !== thr_sb_now[beam] && value !== thr_sb_old[beam])
        error($sformatf("THR_SB of beam %0d reads %h after ring resets, expected %h or %h",
                        beam, value, thr_sb_old[beam], thr_sb_now[beam]));
    end
    foreach (ring_probe_beams[i])
      check_reg(0, REG_THR_WB + 16'(ring_probe_beams[i]), thr_wb_now[ring_probe_beams[i]]);
    check_codebook_counts();
    check_cot_registers(beams);

    // A ring reset while a codebook write waits for its bank. The stream is held so that the
    // scan stays in bank 0. The waiting write to beam 6 may be dropped, but the write to beam 5
    // of the same partition, accepted after the release, must land once the bank is free. The
    // first round meets the reset in whichever phase the toggles stand. The ring reset returns
    // them to 0 and each round makes three transfers into the node, so the second round always
    // meets it with the request toggle raised.
    subband = random_range(0, SUBBANDS - 1);
    for (int round = 0; round < 2; round++) begin
      number = int'(slot_next);
      ready_mode = READY_LOW;
      slot_plan = '{3 + round};
      wait_scan_start(number);
      wait_cycles(200);
      ring_until_accepted(OP_CB_WRITE, subband + 1, 16'(8 * 6 + round), cb_file[1][subband][8 * 6 + round], value);
      cb_uncertain(subband, 8 * 6 + round, cb_file[1][subband][8 * 6 + round]);
      cb_count_high[subband]++;
      wait_cycles(50);
      ring_reset_pulse(16);
      cb_write(subband, 8 * 5 + round, other_version(subband, 8 * 5 + round));
      wait_cycles(100);
      ready_mode = READY_ALWAYS;
      drain();
      check_codebook_counts();
    end

    // Every word that a trial wrote has been put back by its probe, and the writes after the
    // held resets are certain, so beam 5 is exact again
    settle_codebook();
    slot_plan = '{2};
    drain();
    for (int s = 0; s < SUBBANDS; s++)
      if (!entry_exact(s, 5))
        error($sformatf("beam 5 of sub-band %0d is not known exactly after the ring resets", s));
  endtask

  task automatic run_resets();
    int beams [$];
    logic [31:0] value;
    int number;
    int waiting_writes;
    beams = '{0, 127};

    // Both resets together from the simulator's start state (start_run)
    check_reg(0, REG_CTRL, RESET_CTRL);
    check_reg(0, REG_WINDOW, RESET_WINDOW);
    check_reg(0, REG_BACKOFF, RESET_BACKOFF);
    check_info();
    for (int s = 0; s < SUBBANDS; s++)
      check_reg(s + 1, REG_CB_COUNT, 0);

    setup_short_windows();
    foreach (beams[i])
      queue_thresholds(beams[i]);
    load_beams(beams, 0);
    run_work();
    settle();
    slot_period = 1400;
    cot_beams = beams;
    cot_percent = 2;
    cot_enable = 1;
    slot_plan = '{2, 3};
    wait_scan_start(FIRST_SLOT);

    // Ring reset alone at its minimum length, sensing carries on
    ring_reset_pulse(16);
    reg_read(0, REG_CTRL, value);
    if (value !== RESET_CTRL)
      error($sformatf("CTRL reads %h after a ring reset", value));
    wait_slots_driven();
    cot_quiet();
    drain();
    check_reg(0, REG_WINDOW, 256);
    check_reg(0, REG_THR_SB + 16'd127, thr_file_sb[127]);

    // Core reset alone at its minimum length
    core_reset_pulse(136);
    reg_read(0, REG_WINDOW, value);
    if (value !== RESET_WINDOW)
      error($sformatf("WINDOW reads %h after a core reset", value));
    check_reset_values(beams);
    setup_short_windows();
    foreach (beams[i])
      queue_thresholds(beams[i]);
    run_work();
    wait_cycles(100);
    settle_thresholds();
    cot_enable = 1;
    slot_plan = '{4};
    wait_slots_driven();
    cot_quiet();
    drain();

    // Both together, in a random order and overlap
    fork
      begin
        wait_ring(random_range(0, 6));
        core_reset_pulse(136);
      end
      begin
        wait_ring(random_range(0, 6));
        ring_reset_pulse(16);
      end
    join
    check_reset_values(beams);
    setup_short_windows();
    foreach (beams[i])
      queue_thresholds(beams[i]);
    run_work();
    wait_cycles(100);
    settle_thresholds();
    cot_enable = 1;
    slot_plan = '{5, 6};
    wait_slots_driven();
    cot_quiet();
    drain();
    check_cot_registers(beams);

    // Codebook writes still waiting for their bank when the core reset comes
    // are dropped. The stream is held so that the scan stays in bank 0, and
    // every partition takes a write to beam 0 there; none may land, and none
    // may be carried out after the release. The second round sends one more
    // request to every partition first (its INFO read), so that the two rounds
    // meet the reset in opposite phases of the toggle handshake.
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        check_info();
      number = int'(slot_next);
      ready_mode = READY_LOW;
      slot_plan = '{7 + round};
      wait_scan_start(number);
      wait_cycles(200);
      waiting_writes = 0;
      for (int s = 0; s < SUBBANDS; s++) begin
        automatic int subband = s;
        fork
          begin
            logic [31:0] unused;
            ring_until_accepted(OP_CB_WRITE, subband + 1, 16'(subband), ~cb_now[subband][subband], unused);
            waiting_writes++;
          end
        join_none
      end
      while (waiting_writes < SUBBANDS)
        @(negedge core_clk);
      core_reset_pulse(136);
      ready_mode = READY_ALWAYS;
      check_reset_values(beams);
      setup_short_windows();
      foreach (beams[i])
        queue_thresholds(beams[i]);
      run_work();
      wait_cycles(100);
      settle_thresholds();
    end
    slot_plan = '{8};
    drain();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [1:0] outcome;
    bit lost;
    realtime entry_time;
    int beams [$];
    logic [15:0] unmapped [8];
    int sampled [8];
    int sampled_pairs [4];
    unmapped = '{16'h0006, 16'h00FF, 16'h0180, 16'h0280, 16'h0380, 16'h0420, 16'h0500, 16'hFFFF};
    sampled = '{0, 1, 31, 32, 63, 64, 126, 127};
    sampled_pairs = '{0, 1, 30, 31};
    load_codebook_file(0);

    // Reset values: every single register, arrays at their ends and a few beams
    check_reg(0, REG_CTRL, RESET_CTRL);
    check_reg(0, REG_STATUS, 0);
    check_reg(0, REG_WINDOW, RESET_WINDOW);
    check_reg(0, REG_SLOT, 0);
    check_reg(0, REG_SKIPS, 0);
    check_reg(0, REG_BACKOFF, RESET_BACKOFF);
    foreach (sampled[i]) begin
      check_reg(0, REG_THR_SB + 16'(sampled[i]), RESET_THR);
      check_reg(0, REG_THR_WB + 16'(sampled[i]), RESET_THR);
      check_reg(0, REG_BEAM_ST + 16'(sampled[i]), RESET_BEAM_ST);
    end
    foreach (sampled_pairs[i])
      check_reg(0, REG_COT_PAIR + 16'(sampled_pairs[i]), 0);
    check_info();
    for (int s = 0; s < SUBBANDS; s++)
      check_reg(s + 1, REG_CB_COUNT, 0);

    // Two passes: the first read of an address is refused
    expect_outcome(OP_READ, 0, REG_WINDOW, 96'd0, OUTCOME_REFUSED, "first pass of a read");
    reg_read(0, REG_WINDOW, value);
    if (value !== RESET_WINDOW)
      error($sformatf("WINDOW reads %h", value));

    // A node refuses a request while it still carries out the previous one
    fork
      expect_outcome(OP_WRITE, 0, REG_BACKOFF, 96'd5, OUTCOME_ACCEPTED, "first of two writes back to back");
      expect_outcome(OP_WRITE, 0, REG_BACKOFF, 96'd6, OUTCOME_REFUSED, "second of two writes back to back");
    join
    check_reg(0, REG_BACKOFF, 5);
    fork
      expect_outcome(OP_CB_WRITE, 4, 16'd8, cb_file[0][3][8], OUTCOME_ACCEPTED, "first of two codebook writes back to back");
      expect_outcome(OP_CB_WRITE, 4, 16'd9, cb_file[0][3][9], OUTCOME_REFUSED, "second of two codebook writes back to back");
    join
    cb_accepted(3, 8, cb_file[0][3][8], 1);
    cb_count_low[3]++;
    cb_count_high[3]++;

    // Read and write, with unused bits
    reg_write(0, REG_WINDOW, 32'hFFFF_FFFF);
    check_reg(0, REG_WINDOW, 32'h1FFF);
    reg_write(0, REG_BACKOFF, 32'hFFFF_FFFF);
    check_reg(0, REG_BACKOFF, 32'hFF);
    reg_write(0, REG_BACKOFF, 32'h5A);
    check_reg(0, REG_BACKOFF, 32'h5A);
    reg_write(0, REG_CTRL, 32'hFFFF_FFFC);
    check_reg(0, REG_CTRL, 32'h0);
    reg_write(0, REG_CTRL, 32'hFFFF_FFFF);
    check_reg(0, REG_CTRL, 32'h3);
    check_reg(0, REG_STATUS, 32'h1);
    reg_write(0, REG_CTRL, 32'h1);
    for (int i = 0; i < 12; i++)
      beams.push_back(random_range(0, BEAMS - 1));
    beams.push_back(0);
    beams.push_back(127);
    foreach (beams[i]) begin
      logic [31:0] sb;
      logic [31:0] wb;
      sb = random32();
      wb = random32();
      reg_write(0, REG_THR_SB + 16'(beams[i]), sb);
      reg_write(0, REG_THR_WB + 16'(beams[i]), wb);
      check_reg(0, REG_THR_SB + 16'(beams[i]), sb);
      check_reg(0, REG_THR_WB + 16'(beams[i]), wb);
    end

    // Read-only registers refuse writes with an error and keep their values
    expect_outcome(OP_WRITE, 0, REG_STATUS, 96'hF, OUTCOME_ERROR, "write to STATUS");
    expect_outcome(OP_WRITE, 0, REG_SLOT, 96'h5, OUTCOME_ERROR, "write to SLOT");
    expect_outcome(OP_WRITE, 0, REG_SKIPS, 96'h5, OUTCOME_ERROR, "write to SKIPS");
    expect_outcome(OP_WRITE, 0, REG_BEAM_ST + 16'd9, 96'h0, OUTCOME_ERROR, "write to BEAM_ST");
    expect_outcome(OP_WRITE, 0, REG_COT_PAIR + 16'd31, 96'h8000_0102, OUTCOME_ERROR, "write to COT_PAIR");
    expect_outcome(OP_WRITE, 2, REG_INFO, 96'h1, OUTCOME_ERROR, "write to INFO");
    expect_outcome(OP_WRITE, 6, REG_CB_COUNT, 96'h1, OUTCOME_ERROR, "write to CB_COUNT");
    check_reg(0, REG_SLOT, 0);
    check_reg(0, REG_SKIPS, 0);
    check_reg(0, REG_BEAM_ST + 16'd9, RESET_BEAM_ST);
    check_reg(0, REG_COT_PAIR + 16'd31, 0);
    check_reg(6, REG_CB_COUNT, 0);

    // Unmapped addresses and operations
    foreach (unmapped[i]) begin
      expect_outcome(OP_READ, 0, unmapped[i], 96'd0, OUTCOME_ERROR, "read of an unmapped top address");
      expect_outcome(OP_WRITE, 0, unmapped[i], 96'd7, OUTCOME_ERROR, "write to an unmapped top address");
    end
    expect_outcome(OP_READ, 1, 16'h0002, 96'd0, OUTCOME_ERROR, "read of an unmapped partition address");
    expect_outcome(OP_READ, 3, 16'h0400, 96'd0, OUTCOME_ERROR, "read of an unmapped partition address");
    expect_outcome(OP_WRITE, 5, 16'h0002, 96'd0, OUTCOME_ERROR, "register write to the codebook range");
    expect_outcome(OP_CB_WRITE, 2, 16'h0400, 96'd0, OUTCOME_ERROR, "codebook write beyond 0x3FF");
    expect_outcome(OP_CB_WRITE, 0, 16'h0000, 96'd0, OUTCOME_ERROR, "codebook write to the top");
    expect_outcome(4'd0, 0, REG_CTRL, 96'd0, OUTCOME_ERROR, "operation 0 at the top");
    expect_outcome(4'd4, 1, REG_INFO, 96'd0, OUTCOME_ERROR, "operation 4 in a partition");
    expect_outcome(4'd15, 6, REG_INFO, 96'd0, OUTCOME_ERROR, "operation 15 in a partition");
    check_reg(0, REG_CTRL, 32'h1);
    check_codebook_counts();

    // A packet that addresses no node leaves untaken (checked by the ring host)
    expect_outcome(OP_WRITE, 7, REG_CTRL, 96'd0, OUTCOME_NONE, "hop 7");
    expect_outcome(OP_READ, 7, REG_CTRL, 96'd0, OUTCOME_NONE, "hop 7");
    check_reg(0, REG_CTRL, 32'h1);

    // Hop addressing: partition s takes s + 1 codebook writes
    beams = '{0, 127};
    foreach (beams[i])
      queue_thresholds(beams[i]);
    load_beams(beams, 0);
    run_work();
    for (int s = 0; s < SUBBANDS; s++)
      for (int k = 0; k <= s; k++)
        cb_write(s, 8 * 64 + k, cb_file[0][s][8 * 64 + k]);
    wait_cycles(300);
    settle_codebook();
    settle_thresholds();
    check_codebook_counts();

    // Slot strobes: ignored while run is 0, inside a window and within 32 cycles of its close
    reg_write(0, REG_WINDOW, 256);
    reg_write(0, REG_CTRL, 32'h0);
    strobe_only();
    wait_cycles(400);
    check_reg(0, REG_SLOT, 0);
    reg_write(0, REG_CTRL, 32'h1);
    slot_period = 1400;
    extra_strobes = '{100, 266};
    next_strobe = cycle + 4;
    slot_plan = '{2};
    while (!slot_strobe.exists(FIRST_SLOT) || cycle < slot_strobe[FIRST_SLOT] + 20)
      @(negedge core_clk);
    reg_read(0, REG_STATUS, value);
    if (value[3] !== 1'b1)
      error($sformatf("STATUS reads %h during a window, expected bit 3 set", value));
    wait_until_cycle(slot_close[FIRST_SLOT] + 20);
    reg_read(0, REG_STATUS, value);
    if (value[1] !== 1'b1)
      error($sformatf("STATUS reads %h during a scan, expected bit 1 set", value));
    wait_slots_driven();
    next_strobe = slot_close[FIRST_SLOT] + 40;
    slot_plan = '{3};
    drain();
    check_reg(0, REG_SLOT, 2);
    check_reg(0, REG_STATUS, 0);
    check_skips();
  endtask

  // CB_COUNT across bit 12

  // Word n of a partition goes to address n mod 1024, from versions 1, 2, 1 and 0 in turn,
  // so that the scan at the end finds version 0
  localparam int COUNT_VERSIONS [4] = '{1, 2, 1, 0};

  // With one request in flight per node a write comes back after about twelve ring cycles,
  // and the ring carries one every four, so three partitions keep it full. u_sb0 is the one
  // that the partition's bench checks, and u_sb2 and u_sb4 follow at every second node.
  localparam int COUNT_SUBBANDS [3] = '{0, 2, 4};

  task automatic count_writer(int subband, int first, int last);
    for (int n = first; n < last; n++)
      cb_write(subband, n % CB_ADDRESSES, cb_file[COUNT_VERSIONS[n / CB_ADDRESSES]][subband][n % CB_ADDRESSES]);
  endtask

  task automatic count_words(int first, int last);
    fork
      count_writer(COUNT_SUBBANDS[0], first, last);
      count_writer(COUNT_SUBBANDS[1], first, last);
      count_writer(COUNT_SUBBANDS[2], first, last);
    join
    settle();
  endtask

  task automatic check_count(int words);
    logic [31:0] value;
    foreach (COUNT_SUBBANDS[i]) begin
      int s;
      s = COUNT_SUBBANDS[i];
      if (cb_count_low[s] != words || cb_count_high[s] != words)
        error($sformatf("sub-band %0d: %0d to %0d codebook writes accepted of %0d", s,
                        cb_count_low[s], cb_count_high[s], words));
      reg_read(s + 1, REG_CB_COUNT, value);
      if (value !== 32'(words % 65536))
        error($sformatf("CB_COUNT of sub-band %0d reads %0d after %0d codebook writes", s, value, words));
    end
  endtask

  task automatic run_cbcount();
    for (int v = 0; v < VERSIONS; v++)
      load_codebook_file(v);
    setup_short_windows();

    // Read on both sides of the carry into bit 12
    count_words(0, 4095);
    check_count(4095);
    count_words(4095, 4096);
    check_count(4096);

    slot_period = 1400;
    next_strobe = cycle + 4;
    slot_plan = '{2};
    drain();
    check_codebook_counts();
  endtask

  // Both snapshot buffers full

  // While the skip queue is full, pause cannot drop a buffer, so both buffers end up full when
  // pause lands in exactly the cycle after a window close that refills the buffer whose scan
  // has just ended. The run places that close from its own clocks. A CTRL write whose header
  // enters on ring edge n toggles the top node's request on edge n + REQUEST_RING_EDGES, and
  // the slot controller sees the new value REQUEST_CORE_CYCLES after the first core edge that
  // follows. These numbers and PACE_SCAN_END were measured once with a monitor on the design,
  // and a miss moves the close by one cycle for the next attempt.
  localparam int REQUEST_RING_EDGES = 2;
  localparam int REQUEST_CORE_CYCLES = 3;

  // From the first paced packet to the capture of beam 127, with PACE_GAP cycles after each
  // packet and the stream stopped once beam PACE_LAST_BEAM has left
  localparam int PACE_SCAN_END = 403;
  localparam int PACE_GAP = 32;
  localparam int PACE_LAST_BEAM = 124;

  localparam int HELD_BEAM = 112;
  localparam int OVERRUN_SPACING = 292;
  localparam int SCANPICK_ATTEMPTS = 6;

  localparam int ATTEMPT_EARLY = 0;
  localparam int ATTEMPT_FULL = 1;
  localparam int ATTEMPT_LATE = 2;
  localparam int ATTEMPT_OTHER = 3;

  int scanpick_unreported = 0;

  // A quarter period after the rising edge that starts the given cycle
  task automatic quarter_at(longint target);
    do begin
      @(posedge core_clk);
      #(core_period / 4);
    end while (cycle < target);
  endtask

  task automatic strobe_at(int window, longint at);
    quarter_at(at - 3);
    if (cycle != at - 3 || slot_plan.size() > 0 || driving_window)
      error($sformatf("the strobe for cycle %0d cannot be placed at cycle %0d", at, cycle));
    next_strobe = at - 1;
    slot_plan.push_back(window);
  endtask

  function automatic int packets_out();
    return beam_packets + cot_replies + skip_overrun_seen + skip_paused_seen;
  endfunction

  // One packet at a time, each followed by PACE_GAP cycles with res_tready low, so that the
  // result FIFO stays at its hold level and no skip report can enter it
  task automatic pace_stream(int number);
    int sent;
    while (!(rx_slot == number && rx_beam > PACE_LAST_BEAM)) begin
      sent = packets_out();
      ready_mode = READY_ALWAYS;
      for (int waited = 0; packets_out() == sent; waited++) begin
        quarter_at(cycle + 1);
        if (waited > 200) begin
          error("no packet left the stream while it was paced");
          ready_mode = READY_LOW;
          return;
        end
      end
      ready_mode = READY_LOW;
      quarter_at(cycle + PACE_GAP);
    end
  endtask

  // Ring edge n as the ring host counts it after the release
  realtime ring_reference_time;
  longint  ring_reference_edge;

  function automatic realtime ring_edge_time(longint ring_edge);
    return ring_reference_time + (ring_edge - ring_reference_edge) * ring_period;
  endfunction

  // Rising core edge m sets cycle to m
  function automatic realtime core_edge_time(longint m);
    return $rtoi(((2 * m - 1) * core_period / 2.0) * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic longint first_core_edge_after(realtime at);
    longint m;
    m = longint'(at / core_period);
    while (m > 1 && core_edge_time(m - 1) > at)
      m--;
    while (core_edge_time(m) <= at)
      m++;
    return m;
  endfunction

  function automatic longint pause_cycle_of(longint ring_edge);
    return first_core_edge_after(ring_edge_time(ring_edge + REQUEST_RING_EDGES)) + REQUEST_CORE_CYCLES;
  endfunction

  // The write is kept as a change under way until pause is cleared, because the older
  // buffer's scan may start just before it lands and leave the held stream much later
  task automatic pause_on_edge(longint ring_edge);
    logic [1:0] outcome;
    logic [31:0] value;
    bit lost;
    realtime entry_time;
    pause_early.push_back(cycle);
    pause_late.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    pause_to.push_back(1);
    ring_once_at(int'(ring_edge), OP_WRITE, 0, REG_CTRL, {64'd0, 32'h3}, outcome, value, lost, entry_time);
    if (outcome != OUTCOME_ACCEPTED)
      error($sformatf("the timed CTRL write gave outcome %0d%s", outcome, lost ? " (lost)" : ""));
    else
      register_accepted(REG_CTRL, 32'h3);
  endtask

  // Slot A is scanned and held near its end while slot B waits full. Four windows are dropped
  // as overruns, so that their reports fill the skip queue, and window F closes in the cycle
  // after A's scan ends, with pause meant to land in the next one. A mirrored attempt puts A
  // into buffer 1 and B into buffer 0.
  task automatic scanpick_attempt(bit mirrored, int shift, output int result);
    int slot_a;
    int slot_b;
    int slot_f;
    int first_overrun;
    int window_length;
    longint seen;
    longint entry_edge;
    longint pause_cycle;
    longint close_f;
    longint strobe_f;
    longint pace_start;
    logic [31:0] status;

    // Windows A and B
    window_length = window_length_effective();
    allow_default = ALLOW_BEAMS;
    slot_a = int'(slot_next) + (mirrored ? 1 : 0);
    slot_b = slot_a + 1;
    first_overrun = slot_a + 2;
    slot_f = slot_a + 6;
    slot_period = 320;
    quarter_at(cycle + 1);
    next_strobe = cycle + 4;
    if (mirrored) begin
      // A window ahead of A keeps buffer 0 busy, and B closes once that window's scan has ended
      slot_plan = '{9, 2};
      wait_slots_driven();
      wait_slot_reported(slot_a - 1);
      quarter_at(cycle + 1);
      next_strobe = cycle + 4;
      slot_plan = '{3};
    end else begin
      slot_plan = '{2, 3};
    end
    wait_slots_driven();

    // Stream held near the end of A's scan
    while (!(rx_slot == slot_a && rx_beam > HELD_BEAM))
      quarter_at(cycle + 1);
    ready_mode = READY_LOW;
    seen = cycle;

    // First ring edge that leaves room for the overrun windows
    @(negedge ring_clk);
    ring_reference_time = $realtime - ring_period / 2.0;
    ring_reference_edge = u_ring.edges_since_release;
    entry_edge = ring_reference_edge + 4;
    while (pause_cycle_of(entry_edge) < seen + 16 + 3 * OVERRUN_SPACING + 2 * (window_length + 1) + 60)
      entry_edge++;
    pause_cycle = pause_cycle_of(entry_edge);
    close_f = pause_cycle - 1 + shift;
    strobe_f = close_f - window_length - 1;
    pace_start = close_f - 1 - PACE_SCAN_END;
    if (pace_start <= cycle)
      error($sformatf("the paced stream would have to start at cycle %0d, before cycle %0d", pace_start, cycle));
    note($sformatf("slot %0d held at cycle %0d, pause due in cycle %0d from ring edge %0d, slot %0d to close in cycle %0d",
                   slot_a, seen, pause_cycle, entry_edge, slot_f, close_f));

    fork
      begin
        allow_default = ALLOW_SKIP_OVERRUN;
        for (int i = 0; i < 4; i++)
          strobe_at(4 + i, seen + 16 + OVERRUN_SPACING * i);
        wait_slots_driven();
        allow_default = ALLOW_BEAMS;
        strobe_at(8, strobe_f);
      end
      begin
        quarter_at(pace_start);
        pace_stream(slot_a);
      end
      pause_on_edge(entry_edge);
    join
    wait_slots_driven();

    // Both buffers taken and no scan running, or B's scan begun before pause landed
    quarter_at(close_f + 60);
    reg_read(0, REG_STATUS, status);
    if (status[3:0] != 4'b0100 && status[3:0] != 4'b0110)
      error($sformatf("STATUS reads %h with pause set after slot %0d closed, expected 4 or 6", status, slot_f));

    // Pause cleared before the stream goes: B, the older snapshot, must leave first
    set_ctrl(32'h1);
    quarter_at(cycle + 40);
    ready_mode = READY_ALWAYS;
    wait_slot_reported(slot_b);
    for (int waited = 0; waited < 400 && slot_status[slot_f] == SLOT_WAITING; waited++)
      @(negedge core_clk);
    if (slot_status[slot_f] == SLOT_WAITING) begin
      // F closed under pause with the skip queue full, so it is counted but not reported
      if (status[3:0] != 4'b0100)
        error($sformatf("slot %0d was neither scanned nor reported, but STATUS read %h", slot_f, status));
      if (!pause_possible_between(slot_close[slot_f], slot_close[slot_f]))
        error($sformatf("slot %0d was dropped without a report although pause was 0 at its close", slot_f));
      slot_status[slot_f] = SLOT_SKIPPED;
      scanpick_unreported++;
      result = ATTEMPT_EARLY;
    end else begin
      wait_slot_reported(slot_f);
      if (slot_status[slot_f] != SLOT_DONE)
        result = ATTEMPT_OTHER;
      else if (status[3:0] == 4'b0100)
        result = ATTEMPT_FULL;
      else
        result = ATTEMPT_LATE;
    end
    if (slot_status[slot_b] != SLOT_DONE)
      result = ATTEMPT_OTHER;
    for (int n = first_overrun; n < first_overrun + 4; n++)
      if (slot_status[n] != SLOT_SKIPPED)
        error($sformatf("slot %0d closed while both buffers were taken but was %s", n,
                        slot_status[n] == SLOT_DONE ? "scanned" : "never reported"));
    check_reg(0, REG_SKIPS, {16'(skip_paused_seen + scanpick_unreported), 16'(skip_overrun_seen)});
  endtask

  task automatic run_scanpick();
    int beams [$];
    int shift;
    int result;
    int hits;
    string outcome_name [4];
    outcome_name = '{"pause landed before the close", "both buffers full",
                     "pause landed after the older buffer's scan began", "another outcome"};
    beams = '{0, 127};
    setup_short_windows();
    foreach (beams[i])
      queue_thresholds(beams[i]);
    load_beams(beams, 0);
    run_work();
    settle();

    // A late pause moves the close one cycle later, an early one a cycle earlier. The older
    // buffer is 1 in the first orientation and 0 in the mirrored one.
    shift = 0;
    for (int mirrored = 0; mirrored < 2; mirrored++) begin
      hits = 0;
      for (int attempt = 0; attempt < SCANPICK_ATTEMPTS && hits == 0; attempt++) begin
        scanpick_attempt(mirrored[0], shift, result);
        $display("scanpick %s attempt %0d, shift %0d: %s", mirrored ? "mirrored" : "first", attempt, shift,
                 outcome_name[result]);
        if (result == ATTEMPT_FULL)
          hits++;
        else if (result == ATTEMPT_LATE)
          shift++;
        else if (result == ATTEMPT_EARLY)
          shift--;
      end
      if (hits == 0)
        error($sformatf("no attempt of %0d held both snapshot buffers full%s", SCANPICK_ATTEMPTS,
                        mirrored ? " with the older one in buffer 0" : ""));
    end
    drain();
    check_reg(0, REG_SLOT, slot_next - 1);
    check_reg(0, REG_SKIPS, {16'(skip_paused_seen + scanpick_unreported), 16'(skip_overrun_seen)});
  endtask

  // ------------------------------------------------------------------
  // Run control

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    $display("FIGURE cycles %0d", cycle);
    if (!back_pressure && latency_windows > 0)
      $display("FIGURE decision_latency_cycles %0d", latency_max);
    else if (!back_pressure)
      error("no window was timed for the decision latency");
    if (test_name == "workload") begin
      $display("FIGURE workload_slots %0d", workload_slots);
      $display("FIGURE workload_cycles_per_slot %0d", slot_period);
      if (workload_slots > 0)
        $display("FIGURE workload_beats_per_slot %0d", workload_beats / workload_slots);
      $display("FIGURE workload_start_ns %0d", longint'(workload_start * core_period));
      $display("FIGURE workload_end_ns %0d", longint'(workload_end * core_period));
    end
    $display("beams checked %0d, packets compared whole %0d, COT replies %0d, skips %0d/%0d",
             checked_beams, checked_packets, cot_replies, skip_overrun_seen, skip_paused_seen);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  initial begin
    forever begin
      #1000;
      if (total_errors() >= 20) begin
        $display("too many errors, stopping");
        finish_run();
      end
      if ($realtime > watchdog_limit) begin
        error($sformatf("watchdog: run still going at %0t", $realtime));
        finish_run();
      end
    end
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    if ($value$plusargs("cases=%s", cases)) ;
    if ($value$plusargs("lanes=%d", lanes)) ;

    // The cbcount run alone takes a 4 ns core clock, still faster than the ring, because its
    // 12,288 codebook writes would spend most of the bench's time on core edges at 740.7 ps.
    // The handshake between the two clocks holds at any ratio.
    if (test_name == "cbcount")
      core_period = 4.0;

    verbose = $test$plusargs("verbose");
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    repeat (4) void'(random32());
    u_ring.rng_state = random32() | 1;
    ring_phase = random_range(1, 4999) * 0.001;
    $display("test %s seed %0d core period %0.4f ns ring phase %0.3f ns", test_name, seed, core_period, ring_phase);

    case (test_name)
      "acceptance":  watchdog_limit = 150.0e3;
      "workload":    watchdog_limit = 180.0e3;
      "registers":   watchdog_limit = 150.0e3;
      "cbcount":     watchdog_limit = 400.0e3;
      default:       watchdog_limit = 100.0e3;
    endcase

    start_run(test_name == "resets");
    note($sformatf("resets released, CTRL %h WINDOW %0d", ctrl_value, window_value));
    case (test_name)
      "acceptance":   run_acceptance();
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "cbwrite":      run_cbwrite();
      "rewrite":      run_rewrite();
      "cot":          run_cot();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "resets":       run_resets();
      "registers":    run_registers();
      "cbcount":      run_cbcount();
      "scanpick":     run_scanpick();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
