// Register ring node: one ring stage with a request buffer towards the core.
// Every ring word is registered once. A header addressed to this node gets its outcome from the
// address map, the core reset state and the buffer, and an accepted request is handed to the core
// half by a toggle handshake. A register read is fetched on its first pass and delivered from the
// read result register on a later pass.

module lbt_ring_node #(
  parameter bit TOP = 1'b0
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst_announce,
  input  logic        core_rst_apply,

  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,

  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [15:0] cmd_addr,
  output logic [95:0] cmd_data,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata
);

  localparam logic [1:0] OUTCOME_ACCEPTED = 2'd1;
  localparam logic [1:0] OUTCOME_REFUSED  = 2'd2;
  localparam logic [1:0] OUTCOME_ERROR    = 2'd3;

  localparam logic [1:0] OP_READ     = 2'd2;
  localparam logic [1:0] OP_CODEBOOK = 2'd3;
  localparam logic [3:0] OPERATION_READ = 4'd2;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    LAUNCH,
    WAIT
  } state_t;

  state_t      state;
  logic        request_toggle;
  logic [1:0]  held_op;
  logic [15:0] held_address;
  logic [95:0] held_data;
  logic [1:0]  word_index;

  logic        result_valid;
  logic [15:0] result_address;
  logic [31:0] result_data;
  logic        replace_pending;

  logic [5:0]  ring_reset_age;
  logic        ring_resetting;
  logic [1:0]  core_reset_seen;
  logic        core_in_reset;
  logic        acknowledge_toggle;
  logic        acknowledge_seen;
  logic [31:0] read_data;

  // Header fields
  logic        header;
  logic [3:0]  operation;
  logic [2:0]  hop;
  logic        taken;
  logic [15:0] address;
  logic        target;
  logic        served;

  assign header    = ring_in_valid & ring_in_sop;
  assign operation = ring_in_data[31:28];
  assign hop       = ring_in_data[27:25];
  assign taken     = ring_in_data[24];
  assign address   = ring_in_data[15:0];
  assign target    = header && !taken && hop == 3'd0;

  lbt_ring_address_map #(
    .TOP (TOP)
  ) u_address_map (
    .operation (operation),
    .address   (address),
    .served    (served)
  );

  // Core reset state, seen in ring_clk
  lbt_sync2 #(
    .WIDTH (2)
  ) u_sync_core_reset (
    .clk (ring_clk),
    .rst (1'b0),
    .d   ({core_rst_apply, core_rst_announce}),
    .q   (core_reset_seen)
  );

  assign core_in_reset = |core_reset_seen;

  // Ring reset sequence
  // Once started it runs at least six cycles, even for a one-cycle ring_rst, so the
  // core half always sees the reset before the request toggle is cleared (from the
  // fourth cycle) and sees the cleared toggle before the reset ends. A shift register
  // keeps it known in four-state simulation when ring_rst is high from power-up.
  always_ff @(posedge ring_clk) begin
    if (ring_rst || (ring_reset_age[0] && !ring_reset_age[5])) begin
      ring_reset_age <= {ring_reset_age[4:0], 1'b1};
    end else begin
      ring_reset_age <= '0;
    end
  end

  assign ring_resetting = ring_reset_age[0];

  // Outcome at the target
  logic blocked;
  logic buffer_free;
  logic read_hit;
  logic is_read;
  logic accept_read;
  logic accept_other;
  logic fetch;
  logic clear;
  logic take;
  logic last_word;
  logic [1:0] outcome;

  // Nothing is accepted from the first cycle of an announced core reset until it is no
  // longer seen, and the core logic is reset only 32 core cycles after the announcement.
  assign blocked      = ring_rst || ring_resetting || core_in_reset;
  assign buffer_free  = state == IDLE;
  assign is_read      = operation == OPERATION_READ;
  assign read_hit     = result_valid && result_address == address;
  assign accept_read  = target && served && is_read && read_hit && !blocked;
  assign accept_other = target && served && !is_read && buffer_free && !blocked;
  assign fetch        = target && served && is_read && !read_hit && buffer_free && !blocked;

  always_comb begin
    if (!served) begin
      outcome = OUTCOME_ERROR;
    end else if (accept_read || accept_other) begin
      outcome = OUTCOME_ACCEPTED;
    end else begin
      outcome = OUTCOME_REFUSED;
    end
  end

  // Ring stage
  logic [31:0] out_word;

  always_comb begin
    out_word = ring_in_data;
    if (header && !taken) begin
      if (hop == 3'd0) begin
        out_word[24]    = 1'b1;
        out_word[23:22] = outcome;
      end else begin
        out_word[27:25] = hop - 3'd1;
      end
    end else if (replace_pending && ring_in_valid && !ring_in_sop) begin
      out_word = result_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_sop   <= header;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_word;
  end

  // Request buffer
  // The held request is cleared only when the core half is known to ignore the
  // handshake: the core reset is seen applied, or the ring reset has run four cycles.
  // No completion is taken while a reset is seen, because the acknowledge toggle may
  // then be returning to 0 on its own. A completion also waits while a read hit is
  // being delivered, so the result register keeps the word for the data cycle.
  assign clear     = core_reset_seen[1] || ring_reset_age[3];
  assign last_word = word_index == (held_op == OP_CODEBOOK ? 2'd2 : 2'd0);
  assign take      = state == WAIT && acknowledge_seen == request_toggle
                     && !blocked && !replace_pending && !accept_read;

  always_ff @(posedge ring_clk) begin
    if (clear) begin
      state          <= IDLE;
      request_toggle <= 1'b0;
      held_op        <= 2'd0;
      held_address   <= 16'd0;
      held_data      <= 96'd0;
      word_index     <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept_other || fetch) begin
            held_op      <= operation[1:0];
            held_address <= address;
            word_index   <= 2'd0;
            state        <= fetch ? LAUNCH : LOAD;
          end
        end

        // Data words follow the header on consecutive cycles, anything else drops the request
        LOAD: begin
          if (ring_rst || ring_resetting || !ring_in_valid || ring_in_sop) begin
            state <= IDLE;
          end else begin
            case (word_index)
              2'd0: held_data[31:0] <= ring_in_data;
              2'd1: held_data[63:32] <= ring_in_data;
              2'd2: held_data[95:64] <= ring_in_data;
            endcase
            word_index <= word_index + 2'd1;
            if (last_word) begin
              state <= LAUNCH;
            end
          end
        end

        // One ring cycle between the last held field and the toggle
        LAUNCH: begin
          request_toggle <= ~request_toggle;
          state          <= WAIT;
        end

        WAIT: begin
          if (take) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Read result
  always_ff @(posedge ring_clk) begin
    if (blocked) begin
      result_valid <= 1'b0;
    end else if (take && held_op == OP_READ) begin
      result_valid   <= 1'b1;
      result_address <= held_address;
    end else if (accept_read) begin
      result_valid <= 1'b0;
    end
  end

  // Read data crosses here, enabled by the synchronized acknowledge toggle
  always_ff @(posedge ring_clk) begin
    if (take && held_op == OP_READ) begin
      result_data <= read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    replace_pending <= accept_read;
  end

  // Acknowledge crossing into ring_clk
  lbt_sync2 u_sync_acknowledge (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  lbt_ring_core_side u_core_side (
    .core_clk           (core_clk),
    .core_rst_apply     (core_rst_apply),
    .ring_resetting     (ring_resetting),
    .request_toggle     (request_toggle),
    .held_op            (held_op),
    .held_address       (held_address),
    .held_data          (held_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_addr           (cmd_addr),
    .cmd_data           (cmd_data),
    .cmd_done           (cmd_done),
    .cmd_rdata          (cmd_rdata)
  );

endmodule
