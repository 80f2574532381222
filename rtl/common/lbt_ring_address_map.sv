// Operations and addresses that a ring node serves

module lbt_ring_address_map #(
  parameter bit TOP = 1'b0
) (
  input  logic [3:0]  operation,
  input  logic [15:0] address,
  output logic        served
);

  localparam logic [3:0] OP_WRITE    = 4'd1;
  localparam logic [3:0] OP_READ     = 4'd2;
  localparam logic [3:0] OP_CODEBOOK = 4'd3;

  logic writable;
  logic readable;
  logic codebook;

  if (TOP) begin : g_top
    logic control;
    logic threshold_sb;
    logic threshold_wb;
    logic beam_state;
    logic cot_pair;

    // Top map: CTRL to BACKOFF, four tables of 128 beams or 32 pair slots
    assign control      = address[15:3] == 13'd0 && address[2:0] <= 3'd5;
    assign threshold_sb = address[15:7] == 9'h002;
    assign threshold_wb = address[15:7] == 9'h004;
    assign beam_state   = address[15:7] == 9'h006;
    assign cot_pair     = address[15:5] == 11'h020;

    assign readable = control || threshold_sb || threshold_wb || beam_state || cot_pair;
    assign writable = address == 16'h0000 || address == 16'h0002 || address == 16'h0005
                      || threshold_sb || threshold_wb;
    assign codebook = 1'b0;
  end else begin : g_partition
    // Partition map: INFO and CB_COUNT are read-only, the codebook is write-only
    assign readable = address <= 16'h0001;
    assign writable = 1'b0;
    assign codebook = address[15:10] == 6'd0;
  end

  always_comb begin
    case (operation)
      OP_WRITE:    served = writable;
      OP_READ:     served = readable;
      OP_CODEBOOK: served = codebook;
      default:     served = 1'b0;
    endcase
  end

endmodule
