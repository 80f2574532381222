// Shared constants, packet fields and arithmetic of the Purlin-LBT testbench
`timescale 1ns/1ps

package lbt_tb_pkg;

  localparam int BEAMS = 128;
  localparam int SUBBANDS = 6;
  localparam int TERMS = 64;
  localparam int WORDS = 8;
  localparam int CB_ADDRESSES = BEAMS * WORDS;
  localparam int VERSIONS = 3;
  localparam int WINDOWS = 10;
  localparam int MAX_VECTORS = 1350;

  // Ring header
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_CB_WRITE = 4'd3;

  localparam logic [1:0] OUTCOME_NONE = 2'd0;
  localparam logic [1:0] OUTCOME_ACCEPTED = 2'd1;
  localparam logic [1:0] OUTCOME_REFUSED = 2'd2;
  localparam logic [1:0] OUTCOME_ERROR = 2'd3;

  // Top registers
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_WINDOW = 16'h0002;
  localparam logic [15:0] REG_SLOT = 16'h0003;
  localparam logic [15:0] REG_SKIPS = 16'h0004;
  localparam logic [15:0] REG_BACKOFF = 16'h0005;
  localparam logic [15:0] REG_THR_SB = 16'h0100;
  localparam logic [15:0] REG_THR_WB = 16'h0200;
  localparam logic [15:0] REG_BEAM_ST = 16'h0300;
  localparam logic [15:0] REG_COT_PAIR = 16'h0400;

  // Partition registers
  localparam logic [15:0] REG_INFO = 16'h0000;
  localparam logic [15:0] REG_CB_COUNT = 16'h0001;

  // Reset values
  localparam logic [31:0] RESET_CTRL = 32'h0000_0001;
  localparam logic [31:0] RESET_WINDOW = 32'd5400;
  localparam logic [31:0] RESET_BACKOFF = 32'd3;
  localparam logic [31:0] RESET_THR = 32'hFFFF_FFFF;
  localparam logic [31:0] RESET_BEAM_ST = 32'h0000_0103;

  // Stream kinds
  localparam logic [1:0] KIND_BEAM = 2'd0;
  localparam logic [1:0] KIND_COT = 2'd1;
  localparam logic [1:0] KIND_SKIP = 2'd2;

  // Slot outcomes that a test allows, as a mask
  localparam int ALLOW_BEAMS = 1;
  localparam int ALLOW_SKIP_OVERRUN = 2;
  localparam int ALLOW_SKIP_PAUSED = 4;

  localparam int BOUNDARY_BEAMS [8] = '{0, 31, 32, 63, 64, 95, 96, 127};
  localparam int REWRITE_BEAMS [4] = '{5, 40, 77, 100};

  typedef struct packed {
    int unsigned id;
    int unsigned words;
    logic [3:0][31:0] word;
  } ring_packet_t;

  function automatic logic [31:0] ring_header(logic [3:0] op, logic [2:0] hop, logic [15:0] address);
    return {op, hop, 1'b0, 2'b00, 6'd0, address};
  endfunction

  function automatic longint signed_field(logic [63:0] value, int width);
    longint result;
    result = longint'(value) & ((64'sd1 <<< width) - 1);
    if (value[width-1])
      result = result - (64'sd1 <<< width);
    return result;
  endfunction

  // Sub-band energy E_s = mant * 2**exp (46-bit signed)
  function automatic longint subband_energy(longint mantissa, int exponent);
    return mantissa <<< exponent;
  endfunction

  // Seven decisions, bit s for sub-band s and bit 6 for the wideband
  function automatic logic [6:0] decide(longint energy [SUBBANDS], logic [31:0] thr_sb, logic [31:0] thr_wb);
    logic [6:0] busy;
    longint wideband;
    longint sb_limit;
    longint wb_limit;
    sb_limit = longint'({32'd0, thr_sb}) <<< 14;
    wb_limit = longint'({32'd0, thr_wb}) <<< 17;
    wideband = 0;
    for (int s = 0; s < SUBBANDS; s++) begin
      busy[s] = energy[s] > sb_limit;
      wideband += energy[s];
    end
    busy[6] = wideband > wb_limit;
    return busy;
  endfunction

  function automatic longint weight(logic [95:0] word, int lane);
    return signed_field(64'(word[12*lane +: 12]), 12);
  endfunction

  // Beam beats of a packet
  function automatic longint beat_mantissa(logic [383:0] packet, int subband);
    logic [127:0] beat;
    beat = subband < 3 ? packet[255:128] : packet[383:256];
    return signed_field(64'(beat[34*(subband % 3) +: 34]), 34);
  endfunction

  function automatic int beat_exponent(logic [383:0] packet, int subband);
    return int'(packet[32 + 4*subband +: 4]);
  endfunction

  function automatic longint beat_wideband(logic [383:0] packet);
    return signed_field(64'(packet[112:64]), 49);
  endfunction

  // Small xorshift generator, so that every simulator draws the same numbers
  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
