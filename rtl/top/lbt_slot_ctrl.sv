// Slot controller. The slot strobe opens an observation window of WINDOW
// cycles (at least 32) and ctl_acc frames exactly the vectors that arrived in
// it. At the window's end the partitions convert it into a free snapshot
// buffer, or the window is dropped and reported as a skipped slot. Full
// buffers are scanned oldest first while no scan runs and pause is clear,
// and setting pause drops every buffer that is full or still converting.
module lbt_slot_ctrl #(
  parameter int MIN_WINDOW = 32,
  parameter int GUARD_CYCLES = 32,
  parameter int CONVERT_CYCLES = 24
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        slot_strobe,
  input  logic        run,
  input  logic        pause,
  input  logic [12:0] window_len,
  input  logic        scan_done,
  input  logic        hold_request,

  output logic        ctl_acc,
  output logic        ctl_snap,
  output logic        ctl_scan,
  output logic        ctl_buf,
  output logic        ctl_hold,

  output logic [15:0] slot_count,
  output logic [15:0] overrun_count,
  output logic [15:0] paused_count,
  output logic [3:0]  status,
  output logic [15:0] scan_slot,

  output logic        skip_valid,
  output logic [15:0] skip_slot,
  output logic [1:0]  skip_reason,
  input  logic        skip_take
);

  typedef enum logic [1:0] {
    BUF_FREE,
    BUF_CONVERTING,
    BUF_FULL,
    BUF_SCANNING
  } buf_state_t;

  localparam int SKIP_OVERRUN = 1;
  localparam int SKIP_PAUSED = 2;

  logic [12:0] window_cycles;
  logic [12:0] window_count;
  logic [15:0] window_slot;
  logic        guard;
  logic [4:0]  guard_count;
  logic        open_window;
  logic        close_window;

  buf_state_t  buf_state [2];
  logic [15:0] buf_slot [2];
  logic        newest;
  logic [4:0]  convert_count;

  logic [1:0]  is_free;
  logic [1:0]  is_full;
  logic [1:0]  is_converting;
  logic [1:0]  is_scanning;
  logic [1:0]  droppable;
  logic        scan_running;
  logic        buffer_busy;
  logic        free_pick;
  logic        scan_pick;
  logic        drop_pick;
  logic        snap_now;
  logic        scan_now;
  logic        skip_close;
  logic        drop_now;
  logic        queue_full;
  logic        push;
  logic [15:0] push_slot;
  logic [1:0]  push_reason;

  // Window timing
  assign window_cycles = (window_len < 13'(MIN_WINDOW)) ? 13'(MIN_WINDOW) : window_len;
  assign open_window = slot_strobe & run & ~ctl_acc & ~guard;
  assign close_window = ctl_acc & (window_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_acc <= 1'b0;
      window_count <= '0;
      window_slot <= '0;
      slot_count <= '0;
    end else if (open_window) begin
      ctl_acc <= 1'b1;
      window_count <= window_cycles - 1'b1;
      window_slot <= slot_count + 1'b1;
      slot_count <= slot_count + 1'b1;
    end else if (close_window) begin
      ctl_acc <= 1'b0;
    end else if (ctl_acc) begin
      window_count <= window_count - 1'b1;
    end
  end

  // Strobes are ignored for 32 cycles after a window
  always_ff @(posedge clk) begin
    if (rst) begin
      guard <= 1'b0;
      guard_count <= '0;
    end else if (close_window) begin
      guard <= 1'b1;
      guard_count <= 5'(GUARD_CYCLES - 1);
    end else if (guard) begin
      guard <= (guard_count != '0);
      guard_count <= guard_count - 1'b1;
    end
  end

  // Buffer summary
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      is_free[i] = (buf_state[i] == BUF_FREE);
      is_full[i] = (buf_state[i] == BUF_FULL);
      is_converting[i] = (buf_state[i] == BUF_CONVERTING);
      is_scanning[i] = (buf_state[i] == BUF_SCANNING);
    end
  end

  assign droppable = is_full | is_converting;
  assign scan_running = |is_scanning;
  assign buffer_busy = |droppable;

  // A converting buffer is always the newest, so "not newest" is the older one
  assign free_pick = ~is_free[0];
  assign scan_pick = (&is_full) ? ~newest : is_full[1];
  assign drop_pick = (&droppable) ? ~newest : droppable[1];

  // Decisions
  assign snap_now = close_window & ~pause & (|is_free);
  assign skip_close = close_window & (pause | ~(|is_free));
  assign scan_now = ~scan_running & ~pause & (|is_full) & ~snap_now;
  assign drop_now = pause & buffer_busy & ~skip_close & ~queue_full;

  // Buffer states
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        buf_state[i] <= BUF_FREE;
      end else if (scan_done & is_scanning[i]) begin
        buf_state[i] <= BUF_FREE;
      end else if (drop_now & (drop_pick == 1'(i))) begin
        buf_state[i] <= BUF_FREE;
      end else if (snap_now & (free_pick == 1'(i))) begin
        buf_state[i] <= BUF_CONVERTING;
      end else if (scan_now & (scan_pick == 1'(i))) begin
        buf_state[i] <= BUF_SCANNING;
      end else if (is_converting[i] & (convert_count == '0)) begin
        buf_state[i] <= BUF_FULL;
      end
    end
  end

  // Conversion time, counted so that ctl_scan can follow ctl_snap by exactly CONVERT_CYCLES
  always_ff @(posedge clk) begin
    if (rst) begin
      convert_count <= '0;
    end else if (snap_now) begin
      convert_count <= 5'(CONVERT_CYCLES - 2);
    end else if ((|is_converting) & (convert_count != '0)) begin
      convert_count <= convert_count - 1'b1;
    end
  end

  // Slot numbers of the snapshots
  always_ff @(posedge clk) begin
    if (rst) begin
      newest <= 1'b0;
      scan_slot <= '0;
    end else begin
      if (snap_now) begin
        newest <= free_pick;
      end
      if (scan_now) begin
        scan_slot <= buf_slot[scan_pick];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_now) begin
      buf_slot[free_pick] <= window_slot;
    end
  end

  // Partition control
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_snap <= 1'b0;
      ctl_scan <= 1'b0;
      ctl_buf <= 1'b0;
      ctl_hold <= 1'b0;
    end else begin
      ctl_snap <= snap_now;
      ctl_scan <= scan_now;
      ctl_hold <= hold_request;
      if (snap_now) begin
        ctl_buf <= free_pick;
      end else if (scan_now) begin
        ctl_buf <= scan_pick;
      end
    end
  end

  // Skip counts, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_count <= '0;
      paused_count <= '0;
    end else begin
      if (skip_close & ~pause & (overrun_count != '1)) begin
        overrun_count <= overrun_count + 1'b1;
      end
      if (((skip_close & pause) | drop_now) & (paused_count != '1)) begin
        paused_count <= paused_count + 1'b1;
      end
    end
  end

  // Skip reports. A window that closes while the queue is full is counted
  // but its report is lost; a dropped buffer instead waits for room.
  assign push = skip_close | drop_now;
  assign push_slot = skip_close ? window_slot : buf_slot[drop_pick];
  assign push_reason = (skip_close & ~pause) ? 2'(SKIP_OVERRUN) : 2'(SKIP_PAUSED);

  lbt_skip_queue u_skip_queue (
    .clk         (clk),
    .rst         (rst),
    .push        (push),
    .push_slot   (push_slot),
    .push_reason (push_reason),
    .full        (queue_full),
    .head_valid  (skip_valid),
    .head_slot   (skip_slot),
    .head_reason (skip_reason),
    .pop         (skip_take)
  );

  // STATUS: window open, buffer full or converting, scan running, paused
  assign status = {ctl_acc, buffer_busy, scan_running, pause & ~scan_running & ~buffer_busy};

endmodule
