// Result FIFO, one entry per packet, with the hold and room flags
module lbt_result_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 313
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             beam_enter,
  input  logic             write_beam,
  input  logic             write_other,
  input  logic [WIDTH-1:0] write_data,

  output logic             empty,
  output logic [WIDTH-1:0] head,
  input  logic             pop,

  output logic             hold_request,
  output logic             room_other
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  // Hold and room thresholds.
  // The occupancy counts stored entries plus the beams in the gather
  // pipeline, the capture stage included. Beyond it, one more beam can be at
  // the partition ports in the cycle that decides ctl_hold, and the
  // partitions may send two more after ctl_hold reaches their ports, so hold
  // is requested at DEPTH-3. A reply or skip packet may enter only at
  // DEPTH-5, so that with the beam captured in the same cycle the next
  // decision still sees DEPTH-3 at most.
  localparam int HOLD_AT = DEPTH - 3;
  localparam int OTHER_MAX = DEPTH - 5;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [CW-1:0]    stored;
  logic [CW-1:0]    occupancy;
  logic [CW-1:0]    occupancy_total;
  logic             write;

  assign write = write_beam | write_other;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    lbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_ptr == PW'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  // Read pointer values past DEPTH-1 never occur; they read entry 0
  always_comb begin
    head = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr == PW'(i)) begin
        head = entry[i];
      end
    end
  end
  assign empty = (stored == '0);

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      occupancy <= '0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      stored <= stored + CW'(write) - CW'(pop);
      occupancy <= occupancy + CW'(beam_enter) + CW'(write_other) - CW'(pop);
    end
  end

  assign occupancy_total = occupancy + CW'(beam_enter);
  assign hold_request = (occupancy_total >= CW'(HOLD_AT));
  assign room_other = (occupancy_total <= CW'(OTHER_MAX));

endmodule
