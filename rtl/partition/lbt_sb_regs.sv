// Partition registers INFO and CB_COUNT on the ring node's command port

module lbt_sb_regs #(
  parameter int COV_LANES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [15:0] cmd_addr,
  input  logic        codebook_write_done,
  output logic        register_done,
  output logic [31:0] cmd_rdata
);

  localparam logic [1:0] OP_CODEBOOK = 2'd3;

  logic        register_request;
  logic [15:0] codebook_count;
  logic [15:0] read_value;
  logic [15:0] read_data;

  // Words written, wrapping
  always_ff @(posedge clk) begin
    if (rst) begin
      codebook_count <= '0;
    end else if (codebook_write_done) begin
      codebook_count <= codebook_count + 1'b1;
    end
  end

  // Register requests
  // The node passes only reads of INFO and CB_COUNT. Any other request that is not a
  // codebook write completes without effect, so that the handshake cannot hang.
  assign register_request = cmd_valid & (cmd_op != OP_CODEBOOK) & ~register_done;

  always_comb begin
    case (cmd_addr)
      16'h0000: read_value = 16'(COV_LANES);
      16'h0001: read_value = codebook_count;
      default:  read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      register_done <= 1'b0;
    end else begin
      register_done <= register_request;
    end
  end

  always_ff @(posedge clk) begin
    if (register_request) begin
      read_data <= read_value;
    end
  end

  assign cmd_rdata = {16'd0, read_data};

endmodule
