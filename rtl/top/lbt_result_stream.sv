// Result stream. On the write side a beam packet always enters the FIFO in
// its cycle; a skip report or a COT reply enters only in a cycle without one
// and only while the FIFO has room for it. On the read side the head entry
// is sent as one or three beats through the AXI4-Stream output register.
module lbt_result_stream #(
  parameter int WIDTH = 313
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             pkt_valid,
  input  logic [6:0]       pkt_beam,
  input  logic [15:0]      pkt_slot,
  input  logic [6:0]       pkt_decision,
  input  logic [23:0]      pkt_exp,
  input  logic [48:0]      pkt_wide,
  input  logic [203:0]     pkt_mant,

  input  logic             skip_valid,
  input  logic [15:0]      skip_slot,
  input  logic [1:0]       skip_reason,
  output logic             skip_take,

  input  logic             reply_ready,
  input  logic [57:0]      reply_head,
  output logic             reply_take,

  input  logic             room_other,
  output logic             write_beam,
  output logic             write_other,
  output logic [WIDTH-1:0] write_data,

  input  logic             empty,
  input  logic [WIDTH-1:0] head,
  output logic             pop,

  output logic [127:0]     res_tdata,
  output logic             res_tvalid,
  output logic             res_tlast,
  output logic [1:0]       res_tuser,
  input  logic             res_tready
);

  localparam logic [1:0] KIND_BEAM = 2'd0;
  localparam logic [1:0] KIND_REPLY = 2'd1;
  localparam logic [1:0] KIND_SKIP = 2'd2;

  // Entry: kind, wideband energy, beat 0 bits 57:0, six mantissas
  logic [1:0]   write_kind;
  logic [57:0]  write_head;
  logic [1:0]   head_kind;
  logic [48:0]  head_wide;
  logic [57:0]  head_beat0;
  logic [203:0] head_mant;

  logic [1:0]   beat;
  logic         load;
  logic         last_beat;
  logic [112:0] next_data;
  logic         tvalid_q;
  logic [112:0] tdata_q;

  // Write side
  assign write_beam = pkt_valid;
  assign skip_take = skip_valid & room_other & ~pkt_valid;
  assign reply_take = reply_ready & room_other & ~pkt_valid & ~skip_valid;
  assign write_other = skip_take | reply_take;

  always_comb begin
    if (pkt_valid) begin
      write_kind = KIND_BEAM;
      write_head = {2'b0, pkt_exp, 1'b0, pkt_decision, pkt_slot, 1'b0, pkt_beam};
    end else if (skip_valid) begin
      write_kind = KIND_SKIP;
      write_head = {34'b0, skip_slot, 6'b0, skip_reason};
    end else begin
      write_kind = KIND_REPLY;
      write_head = reply_head;
    end
  end

  // Only beam entries use the energy fields, so they are written unselected
  assign write_data = {write_kind, pkt_wide, write_head, pkt_mant};

  // Read side
  assign {head_kind, head_wide, head_beat0, head_mant} = head;
  assign last_beat = (head_kind != KIND_BEAM) | (beat == 2'd2);
  assign load = ~empty & (~tvalid_q | res_tready);
  assign pop = load & last_beat;

  always_comb begin
    case (beat)
      2'd1: next_data = {11'b0, head_mant[101:0]};
      2'd2: next_data = {11'b0, head_mant[203:102]};
      default: next_data = {(head_kind == KIND_BEAM) ? head_wide : 49'b0, 6'b0, head_beat0};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      tvalid_q <= 1'b0;
      res_tlast <= 1'b0;
      res_tuser <= '0;
    end else begin
      if (load) begin
        beat <= last_beat ? 2'd0 : beat + 1'b1;
        res_tlast <= last_beat;
        res_tuser <= head_kind;
      end
      if (load) begin
        tvalid_q <= 1'b1;
      end else if (res_tready) begin
        tvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tdata_q <= next_data;
    end
  end

  // No packet uses bits 127:113
  assign res_tdata = {15'b0, tdata_q};

  assign res_tvalid = tvalid_q & ~rst;

endmodule
