// COT bookkeeping. Every beam has an 8-bit backoff counter and a busy flag,
// updated when its beam packet enters the result FIFO. One COT request is
// held at a time and evaluated in the cycle its reply enters the FIFO. The
// counters of its two beams and its pair slot are looked up a cycle ahead,
// and the look-up counts as current only if nothing changed in that cycle.
module lbt_cot (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_announce,
  input  logic        scan_en,

  input  logic [7:0]  backoff,

  input  logic [31:0] cot_data,
  input  logic        cot_valid,
  output logic        cot_ready,

  input  logic        update_valid,
  input  logic [6:0]  update_beam,
  input  logic        update_busy,

  output logic        reply_ready,
  output logic [57:0] reply_head,
  input  logic        reply_take,

  input  logic        read_req,
  input  logic        read_pair,
  input  logic [6:0]  read_index,
  output logic        read_ack,
  output logic [31:0] read_data
);

  localparam logic [3:0] OP_ADD = 4'd1;
  localparam logic [3:0] OP_RELEASE = 4'd2;
  localparam logic [8:0] BEAM_RESET = 9'h103;

  // Request
  logic        request_valid;
  logic [31:0] request;
  logic [3:0]  request_op;
  logic [2:0]  request_cot;
  logic [4:0]  request_pair;
  logic [6:0]  request_a;
  logic [6:0]  request_b;

  // Beam state {busy, counter}
  logic [8:0]   beam_state [128];
  logic [127:0] beam_clk;
  logic [127:0] beam_enable;
  logic [8:0]   beam_next;
  logic [127:0] update_select;
  logic [127:0] a_select;
  logic [127:0] b_select;
  logic [127:0] look_select;
  logic [8:0]   update_state;
  logic [7:0]   update_count;
  logic [8:0]   look_a_state;
  logic [8:0]   look_b_state;

  // Pair table
  logic [31:0] pair_valid;
  logic [6:0]  pair_a [32];
  logic [6:0]  pair_b [32];

  // Look-up
  logic        look_current;
  logic [8:0]  a_state;
  logic [8:0]  b_state;
  logic        slot_taken;
  logic        beam_read_take;
  logic        pair_read_take;
  logic [14:0] pair_read;

  // Evaluation
  logic        add_ok;
  logic        grant;
  logic [1:0]  reason;
  logic        grant_add;
  logic        do_release;

  assign request_op = request[31:28];
  assign request_cot = request[27:25];
  assign request_pair = request[27:23];
  assign request_a = request[22:16];
  assign request_b = request[14:8];

  // Request register. Ready is registered and already falls when the reset
  // is announced, so that no request is taken that the reset would then lose.
  logic request_next;

  always_comb begin
    if (cot_valid & cot_ready) begin
      request_next = 1'b1;
    end else if (reply_take) begin
      request_next = 1'b0;
    end else begin
      request_next = request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_announce) begin
      cot_ready <= 1'b0;
    end else begin
      cot_ready <= ~request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cot_valid & cot_ready) begin
      request <= cot_data;
    end
  end

  // Beam decodes
  always_comb begin
    update_select = '0;
    a_select = '0;
    b_select = '0;
    look_select = '0;
    update_select[update_beam] = 1'b1;
    a_select[request_a] = 1'b1;
    b_select[request_b] = 1'b1;
    look_select[beam_read_take ? read_index : request_a] = 1'b1;
  end

  always_comb begin
    update_state = '0;
    look_a_state = '0;
    look_b_state = '0;
    for (int b = 0; b < 128; b++) begin
      update_state = update_state | (beam_state[b] & {9{update_select[b]}});
      look_a_state = look_a_state | (beam_state[b] & {9{look_select[b]}});
      look_b_state = look_b_state | (beam_state[b] & {9{b_select[b]}});
    end
  end

  // Beam state, one shared next value: a beam packet and a grant never meet
  assign update_count = update_state[7:0];
  assign grant_add = reply_take & grant & (request_op == OP_ADD);
  assign do_release = reply_take & (request_op == OP_RELEASE);

  always_comb begin
    if (rst) begin
      beam_next = BEAM_RESET;
    end else if (grant_add) begin
      beam_next = {1'b0, backoff};
    end else if (update_busy | (update_count == '0)) begin
      beam_next = {update_busy, update_count};
    end else begin
      beam_next = {1'b0, update_count - 1'b1};
    end
  end

  assign beam_enable = {128{rst}} | ({128{update_valid}} & update_select) | ({128{grant_add}} & (a_select | b_select));

  for (genvar b = 0; b < 128; b++) begin : g_beam
    lbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (beam_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (beam_clk[b])
    );

    logic [8:0] state;

    always_ff @(posedge beam_clk[b]) begin
      state <= beam_next;
    end

    assign beam_state[b] = state;
  end

  // Look-up a cycle ahead; a register read of BEAM_ST borrows port A
  assign beam_read_take = read_req & ~read_pair & ~read_ack;
  assign pair_read_take = read_req & read_pair & ~read_ack;

  always_ff @(posedge clk) begin
    a_state <= look_a_state;
    b_state <= look_b_state;
    slot_taken <= pair_valid[request_pair];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_current <= 1'b0;
    end else begin
      look_current <= request_valid & ~reply_take & ~update_valid & ~beam_read_take;
    end
  end

  assign reply_ready = request_valid & look_current;

  // Evaluation
  assign add_ok = ~slot_taken & (a_state == '0) & (b_state == '0);
  assign grant = (request_op == OP_RELEASE) | ((request_op == OP_ADD) & add_ok);

  always_comb begin
    if (request_op == OP_ADD) begin
      reason = slot_taken ? 2'd2 : (add_ok ? 2'd0 : 2'd1);
    end else if (request_op == OP_RELEASE) begin
      reason = 2'd0;
    end else begin
      reason = 2'd3;
    end
  end

  assign reply_head = {b_state[8], a_state[8], b_state[7:0], a_state[7:0], 5'b0, reason, grant, request};

  // Pair table
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= '0;
    end else if (grant_add) begin
      pair_valid[request_pair] <= 1'b1;
    end else if (do_release) begin
      for (int cot = 0; cot < 8; cot++) begin
        if (request_cot == 3'(cot)) begin
          pair_valid[4*cot +: 4] <= 4'b0000;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_add) begin
      pair_a[request_pair] <= request_a;
      pair_b[request_pair] <= request_b;
    end
  end

  // Register reads: BEAM_ST through port A, COT_PAIR from the table
  always_ff @(posedge clk) begin
    if (pair_read_take) begin
      // An empty pair slot reads 0, whatever beams it last held
      pair_read <= pair_valid[read_index[4:0]] ? {1'b1, pair_a[read_index[4:0]], pair_b[read_index[4:0]]} : 15'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= beam_read_take | pair_read_take;
    end
  end

  assign read_data = read_pair ? {pair_read[14], 16'b0, pair_read[13:7], 1'b0, pair_read[6:0]} : {23'b0, a_state};

endmodule
