// Top registers on the ring head's command port. Local registers answer in
// one cycle; thresholds, BEAM_ST and COT_PAIR are fetched from their units,
// which answer when their shared select is free.
module lbt_top_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [15:0] cmd_addr,
  input  logic [12:0] cmd_data,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,

  output logic        run,
  output logic        pause,
  output logic [12:0] window_len,
  output logic [7:0]  backoff,

  input  logic [3:0]  status,
  input  logic [15:0] slot_count,
  input  logic [15:0] overrun_count,
  input  logic [15:0] paused_count,

  output logic        thr_write_sb,
  output logic        thr_write_wb,
  output logic        thr_read_req,
  output logic        thr_read_wb,
  input  logic        thr_read_ack,
  input  logic [31:0] thr_read_data,

  output logic        cot_read_req,
  output logic        cot_read_pair,
  input  logic        cot_read_ack,
  input  logic [31:0] cot_read_data
);

  localparam logic [1:0]  OP_WRITE = 2'd1;
  localparam logic [1:0]  OP_READ = 2'd2;
  localparam logic [12:0] WINDOW_RESET = 13'd5400;
  localparam logic [7:0]  BACKOFF_RESET = 8'd3;

  logic        seen;
  logic        start;
  logic        write;
  logic        read;
  logic        page_local;
  logic        page_sb;
  logic        page_wb;
  logic        page_beam;
  logic        page_pair;
  logic        remote_thr;
  logic        remote_cot;
  logic        write_window;
  logic        write_backoff;
  logic        window_clk;
  logic        backoff_clk;
  logic [31:0] local_data;

  // Command decode; cmd_* stay stable until cmd_done
  assign start = cmd_valid & ~seen;
  assign write = start & (cmd_op == OP_WRITE);
  assign read = start & (cmd_op == OP_READ);

  assign page_local = (cmd_addr[15:3] == '0);
  assign page_sb = (cmd_addr[15:7] == 9'h002);
  assign page_wb = (cmd_addr[15:7] == 9'h004);
  assign page_beam = (cmd_addr[15:7] == 9'h006);
  assign page_pair = (cmd_addr[15:5] == 11'h020);

  assign remote_thr = page_sb | page_wb;
  assign remote_cot = page_beam | page_pair;

  // One execution per request; seen clears when the node drops cmd_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
    end else if (start) begin
      seen <= 1'b1;
    end else if (~cmd_valid) begin
      seen <= 1'b0;
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b1;
      pause <= 1'b0;
    end else if (write & page_local & (cmd_addr[2:0] == 3'd0)) begin
      run <= cmd_data[0];
      pause <= cmd_data[1];
    end
  end

  // WINDOW and BACKOFF, gated on writes
  assign write_window = write & page_local & (cmd_addr[2:0] == 3'd2);
  assign write_backoff = write & page_local & (cmd_addr[2:0] == 3'd5);

  lbt_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (rst | write_window),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  lbt_clock_gate u_gate_backoff (
    .clk         (clk),
    .enable      (rst | write_backoff),
    .test_enable (scan_en),
    .gated_clk   (backoff_clk)
  );

  always_ff @(posedge window_clk) begin
    window_len <= rst ? WINDOW_RESET : cmd_data[12:0];
  end

  always_ff @(posedge backoff_clk) begin
    backoff <= rst ? BACKOFF_RESET : cmd_data[7:0];
  end

  // Threshold writes take effect at the end of the start cycle
  assign thr_write_sb = write & page_sb;
  assign thr_write_wb = write & page_wb;

  // Local read data
  always_comb begin
    case (cmd_addr[2:0])
      3'd0: local_data = {30'b0, pause, run};
      3'd1: local_data = {28'b0, status};
      3'd2: local_data = {19'b0, window_len};
      3'd3: local_data = {16'b0, slot_count};
      3'd4: local_data = {paused_count, overrun_count};
      3'd5: local_data = {24'b0, backoff};
      default: local_data = '0;
    endcase
  end

  // Remote reads wait for their unit's answer
  assign thr_read_wb = page_wb;
  assign cot_read_pair = page_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      thr_read_req <= 1'b0;
      cot_read_req <= 1'b0;
    end else begin
      if (read & remote_thr) begin
        thr_read_req <= 1'b1;
      end else if (thr_read_ack) begin
        thr_read_req <= 1'b0;
      end
      if (read & remote_cot) begin
        cot_read_req <= 1'b1;
      end else if (cot_read_ack) begin
        cot_read_req <= 1'b0;
      end
    end
  end

  // Completion
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= (start & ~(read & (remote_thr | remote_cot))) | (thr_read_req & thr_read_ack) | (cot_read_req & cot_read_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (thr_read_req & thr_read_ack) begin
      cmd_rdata <= thr_read_data;
    end else if (cot_read_req & cot_read_ack) begin
      cmd_rdata <= cot_read_data;
    end else if (read & page_local) begin
      cmd_rdata <= local_data;
    end else if (start) begin
      cmd_rdata <= '0;
    end
  end

endmodule
