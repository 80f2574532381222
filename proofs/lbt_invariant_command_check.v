// Environment and monitors of the command path invariant proofs, read as Verilog with formal extensions
// The model steps one global clock. Each clock input is high in exactly the steps that hold
// its edge (see lbt_invariant_command_step.v), so a register of either domain takes its input
// of the same step. core_clk is free, ring_clk follows the ring clock bound below, and each
// reset pin stays low for its minimum length once it falls.

// Ring clock
// Between two ring edges there are at least MIN_EDGES and at most MAX_EDGES core edges, one in
// the step of the later ring edge included. The real clocks give 6 or 7.
module lbt_invariant_command_clock #(
  parameter MIN_EDGES = 4,
  parameter MAX_EDGES = 8
) (
  input  core_clk,
  input  ring_request,
  output ring_clk
);

  reg [4:0] edges = 5'd0;

  wire [4:0] counted = edges + {4'd0, core_clk};

  assign ring_clk = (counted >= MIN_EDGES) & (ring_request | (edges == MAX_EDGES));

  always @($global_clock) begin
    if (ring_clk) begin
      edges <= 5'd0;
    end else if (core_clk & (edges != MAX_EDGES)) begin
      edges <= counted;
    end
  end

  // The ring edge is due, so no core edge may come first.
  always @* begin
    assume (!(core_clk && edges == MAX_EDGES));
  end

endmodule

// Reset pin, low for at least CYCLES edges of its clock once it falls
module lbt_invariant_command_reset_length #(
  parameter CYCLES = 136
) (
  input  clk,
  input  request,
  output reset
);

  reg       held = 1'b0;
  reg [7:0] edges = 8'd0;

  wire [7:0] counted = edges + {7'd0, clk};

  always @($global_clock) begin
    if (!held) begin
      held <= request;
      edges <= 8'd0;
    end else begin
      held <= request | (counted < CYCLES);
      if (edges != CYCLES) begin
        edges <= counted;
      end
    end
  end

  assign reset = held;

endmodule

// Reset pins
// With LENGTHS at 1 each pin keeps its minimum from the interface (136 core cycles, 16 ring
// cycles). With LENGTHS at 0 the pins are free, as in the bad input of the reset path proof.
module lbt_invariant_command_resets #(
  parameter LENGTHS = 1,
  parameter CORE_CYCLES = 136,
  parameter RING_CYCLES = 16
) (
  input  core_clk,
  input  ring_clk,
  input  core_reset_request,
  input  ring_reset_request,
  output core_rst_n,
  output ring_rst_n
);

  wire core_reset;
  wire ring_reset;

  generate
    if (LENGTHS) begin : g_lengths
      lbt_invariant_command_reset_length #(
        .CYCLES (CORE_CYCLES)
      ) u_core_reset_length (
        .clk     (core_clk),
        .request (core_reset_request),
        .reset   (core_reset)
      );

      lbt_invariant_command_reset_length #(
        .CYCLES (RING_CYCLES)
      ) u_ring_reset_length (
        .clk     (ring_clk),
        .request (ring_reset_request),
        .reset   (ring_reset)
      );
    end else begin : g_free
      assign core_reset = core_reset_request;
      assign ring_reset = ring_reset_request;
    end
  endgenerate

  assign core_rst_n = ~core_reset;
  assign ring_rst_n = ~ring_reset;

endmodule

// Core reset sequence at a ring node
// From the first time the reset has been applied for ARM_EDGES core cycles: the reset is
// applied only while it is announced, it is applied only after it has been announced for
// ANNOUNCE_EDGES cycles, and once applied it stays for at least APPLY_EDGES cycles. With
// PROVE at 1 these are properties of the design's reset path. With PROVE at 0 they are
// assumptions on announce and apply, which are then free signals of the core domain.
module lbt_invariant_command_reset_rules #(
  parameter PROVE = 1,
  parameter ARM_EDGES = 8,
  parameter ANNOUNCE_EDGES = 32,
  parameter APPLY_EDGES = 104
) (
  input core_clk,
  input announce,
  input apply
);

  localparam APPLY_LIMIT = APPLY_EDGES > ARM_EDGES ? APPLY_EDGES : ARM_EDGES;

  reg [7:0] announce_edges = 8'd0;
  reg [7:0] apply_edges = 8'd0;
  reg       apply_cycle = 1'b0;
  reg       armed = 1'b0;
  reg       core_last = 1'b1;
  reg       announce_last = 1'b0;
  reg       apply_last = 1'b0;

  always @($global_clock) begin
    core_last <= core_clk;
    announce_last <= announce;
    apply_last <= apply;
    if (core_clk) begin
      apply_cycle <= apply;
      announce_edges <= !announce ? 8'd0 : (announce_edges == ANNOUNCE_EDGES) ? announce_edges : announce_edges + 8'd1;
      apply_edges <= !apply ? 8'd0 : (apply_edges == APPLY_LIMIT) ? apply_edges : apply_edges + 8'd1;
      if (apply_edges >= ARM_EDGES) begin
        armed <= 1'b1;
      end
    end
  end

  wire inside = !apply || announce;
  wire late = !(apply && !apply_cycle) || announce_edges >= ANNOUNCE_EDGES;
  wire long = !(!apply && apply_cycle) || apply_edges >= APPLY_EDGES;

  always @* begin
    if (armed && core_clk) begin
      if (PROVE) begin
        assert (inside);
        assert (late);
        assert (long);
      end else begin
        assume (inside);
        assume (late);
        assume (long);
      end
    end

    // Free signals change only with a core edge, as the registers that they stand for.
    if (!PROVE && !core_last) begin
      assume (announce == announce_last);
      assume (apply == apply_last);
    end
  end

endmodule

// Monitors and properties
// The core domain counts as reset (core_armed) after ARM_EDGES cycles of reset that begin
// POWER_EDGES cycles or more after power-up, when the reset registers of both levels hold values
// of the pin and no longer their power-up values. The checks start at the first ring edge after
// that which clears the held request while the core logic is still in reset. The first reset
// of the specified length after power-up always gives both. Until then every register may
// still hold its power-up value.
module lbt_invariant_command_monitor #(
  parameter ARM_EDGES = 8,
  parameter POWER_EDGES = 40
) (
  input       core_clk,
  input       ring_clk,
  input       core_reset_applied,
  input       ring_clear,
  input       complete,
  input       capture,
  input       take,
  input [1:0] held_op,
  input       read_load,
  input       held_write,
  input       data_read,
  input       energy_valid,
  output reg  core_armed = 1'b0
);

  localparam [1:0] OP_READ = 2'd2;

  reg [7:0] reset_edges = 8'd0;
  reg [7:0] core_reset_edges = 8'd0;
  reg [7:0] power_edges = 8'd0;
  reg       armed = 1'b0;
  reg       energy_valid_cycle = 1'b0;

  // Flags that start set, so that nothing before the first event counts as known
  reg read_window = 1'b1;
  reg held_since_edge = 1'b1;
  reg held_changed = 1'b1;

  wire held_event = ring_clk & held_write;

  always @($global_clock) begin
    // cmd_rdata loaded since the last completion
    if (core_clk) begin
      read_window <= read_load | (read_window & ~complete);
    end

    // held_data written since the last core edge, and since the core edge before the last capture
    held_since_edge <= core_clk ? held_event : (held_since_edge | held_event);
    held_changed <= (core_clk & capture) ? (held_since_edge | held_event) : (held_changed | held_event);

    if (core_clk) begin
      energy_valid_cycle <= energy_valid;
      if (!core_reset_applied) begin
        reset_edges <= 8'd0;
      end else if (reset_edges != ARM_EDGES) begin
        reset_edges <= reset_edges + 8'd1;
      end
    end
    if (core_clk) begin
      if (power_edges != POWER_EDGES) begin
        power_edges <= power_edges + 8'd1;
      end
      if (!core_reset_applied || power_edges != POWER_EDGES) begin
        core_reset_edges <= 8'd0;
      end else if (core_reset_edges != ARM_EDGES) begin
        core_reset_edges <= core_reset_edges + 8'd1;
      end
    end
    if (core_reset_edges == ARM_EDGES) begin
      core_armed <= 1'b1;
    end
    if (core_armed && reset_edges == ARM_EDGES && core_reset_applied && ring_clk && ring_clear) begin
      armed <= 1'b1;
    end
  end

  always @* begin
    // Steps without an edge change nothing and are left out.
    assume (core_clk || ring_clk);
`ifdef CHECK_READ_DATA
    // The ring side takes a read result only when cmd_rdata has stood still since the completion.
    if (armed && ring_clk && take && held_op == OP_READ) begin
      assert (!read_window);
    end
`endif
`ifdef CHECK_CMD_DATA
    // cmd_data is read only while held_data has stood still since a core edge before the capture.
    if (armed && core_clk && data_read) begin
      assert (!held_changed);
    end
`endif
`ifdef CHECK_REACH_TAKE
    // Must fail: a read result is taken after the reset, so the read data property is not vacuous.
    assert (!(armed && ring_clk && take && held_op == OP_READ));
`endif
`ifdef CHECK_REACH_READ
    // Must fail: cmd_data is read after the reset, so the command data property is not vacuous.
    assert (!(armed && core_clk && data_read));
`endif
`ifdef CHECK_REACH_ENERGY
    // Must fail: eng_valid rises after the reset, so the energy property is not vacuous.
    assert (!(core_armed && core_clk && energy_valid));
`endif
`ifdef CHECK_ENERGY
    // eng_valid is never high in two core cycles in a row, from the first reset on.
    if (core_armed && core_clk) begin
      assert (!(energy_valid && energy_valid_cycle));
    end
`endif
  end

endmodule

// Partition context
module lbt_invariant_command_partition_check #(
  parameter LENGTHS = 1,
  parameter CORE_CYCLES = 136,
  parameter RING_CYCLES = 16,
  parameter ARM_EDGES = 8,
  parameter APPLY_EDGES = 32,
  parameter MIN_EDGES = 4,
  parameter MAX_EDGES = 8
) (
  input         core_clk,
  input         ring_request,
  input         core_reset_request,
  input         ring_reset_request,
  input [127:0] smp_data,
  input         smp_valid,
  input         ctl_acc,
  input         ctl_snap,
  input         ctl_scan,
  input         ctl_buf,
  input         ctl_hold,
  input [31:0]  ring_in_data,
  input         ring_in_valid,
  input         ring_in_sop
);

  wire       ring_clk;
  wire       core_rst_n;
  wire       ring_rst_n;
  wire       core_reset_announced;
  wire       core_reset_applied;
  wire       ring_clear;
  wire       complete;
  wire       capture;
  wire       take;
  wire [1:0] held_op;
  wire       read_load;
  wire       held_write;
  wire       data_read;
  wire       energy_valid;

  lbt_invariant_command_clock #(
    .MIN_EDGES (MIN_EDGES),
    .MAX_EDGES (MAX_EDGES)
  ) u_clock (
    .core_clk     (core_clk),
    .ring_request (ring_request),
    .ring_clk     (ring_clk)
  );

  lbt_invariant_command_resets #(
    .LENGTHS     (LENGTHS),
    .CORE_CYCLES (CORE_CYCLES),
    .RING_CYCLES (RING_CYCLES)
  ) u_resets (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_reset_request (core_reset_request),
    .ring_reset_request (ring_reset_request),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n)
  );

  lbt_invariant_command_partition u_harness (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .smp_data           (smp_data),
    .smp_valid          (smp_valid),
    .ctl_acc            (ctl_acc),
    .ctl_snap           (ctl_snap),
    .ctl_scan           (ctl_scan),
    .ctl_buf            (ctl_buf),
    .ctl_hold           (ctl_hold),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_in_sop        (ring_in_sop),
    .core_reset_announced (core_reset_announced),
    .core_reset_applied (core_reset_applied),
    .ring_clear         (ring_clear),
    .complete           (complete),
    .capture            (capture),
    .take               (take),
    .held_op            (held_op),
    .read_load          (read_load),
    .held_write         (held_write),
    .data_read          (data_read),
    .energy_valid       (energy_valid),
    .core_armed         ()
  );

  // The proof script cuts announce and apply at the output of lbt_core_reset, and the reset
  // path proof gives the rules that they follow.
  lbt_invariant_command_reset_rules #(
    .PROVE       (0),
    .APPLY_EDGES (APPLY_EDGES)
  ) u_reset_rules (
    .core_clk (core_clk),
    .announce (core_reset_announced),
    .apply    (core_reset_applied)
  );

  lbt_invariant_command_monitor #(
    .ARM_EDGES (ARM_EDGES)
  ) u_monitor (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_reset_applied (core_reset_applied),
    .ring_clear         (ring_clear),
    .complete           (complete),
    .capture            (capture),
    .take               (take),
    .held_op            (held_op),
    .read_load          (read_load),
    .held_write         (held_write),
    .data_read          (data_read),
    .energy_valid       (energy_valid),
    .core_armed         ()
  );

endmodule

// Top context
// With BEAM_GAPS at 1, capture_valid is never high in two core cycles in a row once the core has
// been reset, as lbt_energy_gather registers the eng_valid of u_sb0, for which the partition
// context proves the same. The reset path proof shows that both levels apply the reset together,
// so that both count as reset in the same cycle.
module lbt_invariant_command_top_check #(
  parameter LENGTHS = 1,
  parameter CORE_CYCLES = 136,
  parameter RING_CYCLES = 16,
  parameter ARM_EDGES = 8,
  parameter APPLY_EDGES = 32,
  parameter MIN_EDGES = 4,
  parameter MAX_EDGES = 8,
  parameter BEAM_GAPS = 1
) (
  input        core_clk,
  input        ring_request,
  input        core_reset_request,
  input        ring_reset_request,
  input [31:0] ring_in_data,
  input        ring_in_valid,
  input        ring_in_sop,
  input [3:0]  status,
  input [15:0] slot_count,
  input [15:0] overrun_count,
  input [15:0] paused_count,
  input        capture_valid,
  input [6:0]  capture_beam,
  input [31:0] cot_data,
  input        cot_valid,
  input        update_valid,
  input [6:0]  update_beam,
  input        update_busy,
  input        reply_take
);

  wire       ring_clk;
  wire       core_rst_n;
  wire       ring_rst_n;
  wire       core_reset_announced;
  wire       core_reset_applied;
  wire       ring_clear;
  wire       complete;
  wire       capture;
  wire       take;
  wire [1:0] held_op;
  wire       read_load;
  wire       held_write;
  wire       data_read;

  wire core_armed;
  reg  capture_valid_cycle = 1'b0;

  always @($global_clock) begin
    if (core_clk) begin
      capture_valid_cycle <= capture_valid;
    end
  end

  always @* begin
    if (BEAM_GAPS && core_armed && core_clk) begin
      assume (!(capture_valid && capture_valid_cycle));
    end
  end

  lbt_invariant_command_clock #(
    .MIN_EDGES (MIN_EDGES),
    .MAX_EDGES (MAX_EDGES)
  ) u_clock (
    .core_clk     (core_clk),
    .ring_request (ring_request),
    .ring_clk     (ring_clk)
  );

  lbt_invariant_command_resets #(
    .LENGTHS     (LENGTHS),
    .CORE_CYCLES (CORE_CYCLES),
    .RING_CYCLES (RING_CYCLES)
  ) u_resets (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_reset_request (core_reset_request),
    .ring_reset_request (ring_reset_request),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n)
  );

  lbt_invariant_command_top u_harness (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_in_sop        (ring_in_sop),
    .status             (status),
    .slot_count         (slot_count),
    .overrun_count      (overrun_count),
    .paused_count       (paused_count),
    .capture_valid      (capture_valid),
    .capture_beam       (capture_beam),
    .cot_data           (cot_data),
    .cot_valid          (cot_valid),
    .update_valid       (update_valid),
    .update_beam        (update_beam),
    .update_busy        (update_busy),
    .reply_take         (reply_take),
    .core_reset_announced (core_reset_announced),
    .core_reset_applied (core_reset_applied),
    .ring_clear         (ring_clear),
    .complete           (complete),
    .capture            (capture),
    .take               (take),
    .held_op            (held_op),
    .read_load          (read_load),
    .held_write         (held_write),
    .data_read          (data_read)
  );

  // The proof script cuts announce and apply at the output of lbt_core_reset, and the reset
  // path proof gives the rules that they follow.
  lbt_invariant_command_reset_rules #(
    .PROVE       (0),
    .APPLY_EDGES (APPLY_EDGES)
  ) u_reset_rules (
    .core_clk (core_clk),
    .announce (core_reset_announced),
    .apply    (core_reset_applied)
  );

  lbt_invariant_command_monitor #(
    .ARM_EDGES (ARM_EDGES)
  ) u_monitor (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_reset_applied (core_reset_applied),
    .ring_clear         (ring_clear),
    .complete           (complete),
    .capture            (capture),
    .take               (take),
    .held_op            (held_op),
    .read_load          (read_load),
    .held_write         (held_write),
    .data_read          (data_read),
    .energy_valid       (1'b0),
    .core_armed         (core_armed)
  );

endmodule

// Core reset sequence of the top and of one partition, from the pins
module lbt_invariant_command_reset_check #(
  parameter LENGTHS = 1,
  parameter CORE_CYCLES = 136,
  parameter MIN_EDGES = 4,
  parameter MAX_EDGES = 8
) (
  input core_clk,
  input ring_request,
  input core_reset_request,
  input ring_reset_request
);

  wire ring_clk;
  wire core_rst_n;
  wire ring_rst_n;
  wire top_announce;
  wire top_apply;
  wire partition_announce;
  wire partition_apply;

  lbt_invariant_command_clock #(
    .MIN_EDGES (MIN_EDGES),
    .MAX_EDGES (MAX_EDGES)
  ) u_clock (
    .core_clk     (core_clk),
    .ring_request (ring_request),
    .ring_clk     (ring_clk)
  );

  lbt_invariant_command_resets #(
    .LENGTHS     (LENGTHS),
    .CORE_CYCLES (CORE_CYCLES)
  ) u_resets (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_reset_request (core_reset_request),
    .ring_reset_request (ring_reset_request),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n)
  );

  lbt_invariant_command_reset_path u_harness (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .top_announce       (top_announce),
    .top_apply          (top_apply),
    .partition_announce (partition_announce),
    .partition_apply    (partition_apply)
  );

  lbt_invariant_command_reset_rules u_top_rules (
    .core_clk (core_clk),
    .announce (top_announce),
    .apply    (top_apply)
  );

  // Both levels announce and apply the core reset in the same cycle from the 40th core cycle
  // after power-up on, when the power-up values have left the reset registers of both.
  reg [7:0] power_edges = 8'd0;

  always @($global_clock) begin
    if (core_clk && power_edges != 8'd40) begin
      power_edges <= power_edges + 8'd1;
    end
  end

  always @* begin
    if (power_edges == 8'd40) begin
      assert (top_announce == partition_announce);
      assert (top_apply == partition_apply);
    end
  end

  lbt_invariant_command_reset_rules u_partition_rules (
    .core_clk (core_clk),
    .announce (partition_announce),
    .apply    (partition_apply)
  );

endmodule
