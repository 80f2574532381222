// Core half of the ring node handshake

module lbt_ring_core_side (
  input  logic        core_clk,
  input  logic        core_rst_apply,

  // from the ring domain
  input  logic        ring_resetting,
  input  logic        request_toggle,
  input  logic [1:0]  held_op,
  input  logic [15:0] held_address,
  input  logic [95:0] held_data,

  // to the ring domain
  output logic        acknowledge_toggle,
  output logic [31:0] read_data,

  // core command port
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [15:0] cmd_addr,
  output logic [95:0] cmd_data,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata
);

  logic request_seen;
  logic ring_reset_seen;
  logic ignore;
  logic pending;
  logic capture;
  logic complete;

  // Crossings into core_clk
  lbt_sync2 u_sync_request (
    .clk (core_clk),
    .rst (1'b0),
    .d   (request_toggle),
    .q   (request_seen)
  );

  lbt_sync2 u_sync_ring_reset (
    .clk (core_clk),
    .rst (1'b0),
    .d   (ring_resetting),
    .q   (ring_reset_seen)
  );

  // Handshake control
  // While either reset is seen the toggles are not compared and acknowledge returns to 0.
  // The ring side clears its request toggle only after this side has seen the reset,
  // and the reset ends here only after the cleared toggle has crossed, so both toggles
  // are 0 when the handshake resumes.
  assign ignore   = core_rst_apply | ring_reset_seen;
  assign pending  = request_seen ^ acknowledge_toggle;
  assign capture  = !ignore && !cmd_valid && pending;
  assign complete = !ignore && cmd_valid && cmd_done;

  always_ff @(posedge core_clk) begin
    if (ignore) begin
      cmd_valid          <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (capture) begin
      cmd_valid <= 1'b1;
    end else if (complete) begin
      cmd_valid          <= 1'b0;
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // Held request capture
  // The ring side set the held fields a full ring cycle before it toggled the request,
  // so they are settled when the synchronized toggle enables this capture.
  always_ff @(posedge core_clk) begin
    if (core_rst_apply) begin
      cmd_op   <= 2'd0;
      cmd_addr <= 16'd0;
    end else if (capture) begin
      cmd_op   <= held_op;
      cmd_addr <= held_address;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      cmd_data <= held_data;
    end
  end

  // Read result, stable until the next request
  always_ff @(posedge core_clk) begin
    if (complete) begin
      read_data <= cmd_rdata;
    end
  end

endmodule
