// Register ring host: sends packets, matches their outcomes at the ring output
`timescale 1ns/1ps

module lbt_ring_host
  import lbt_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [31:0] ring_in_data,
  output logic        ring_in_valid,
  output logic        ring_in_sop,
  input  logic [31:0] ring_out_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_sop
);

  localparam int LOSS_TIMEOUT = 64;

  // Rising edges of ring_clk counted from the release of ring_rst_n at the pins. A packet
  // whose header enters on an earlier edge than READY_EDGE may be lost or refused. Words of
  // such a packet can still leave the ring up to STRAY_EDGES, after the transit of the
  // seven nodes and three data words.
  localparam int READY_EDGE = 16;
  localparam int STRAY_EDGES = READY_EDGE + 12;

  typedef struct packed {
    ring_packet_t packet;
    longint       entry_cycle;
    longint       start_edge;
    bit           loss_allowed;
  } flight_t;

  int errors;
  int unsigned rng_state = 32'h1234_5678;
  longint cycle;
  realtime entry_time_of [int];

  ring_packet_t send_queue [$];
  flight_t flight [$];
  int next_id;
  bit allow_in_reset;

  // Results by packet id
  bit          done [int];
  bit          lost [int];
  logic [31:0] out_header [int];
  logic [31:0] out_data [int];
  longint      out_entry_cycle [int];
  longint      out_exit_cycle [int];
  longint      out_start_edge [int];

  // Ring reset bookkeeping
  longint edges_since_release;
  int     reset_count;

  // A packet held back for one edge after the release
  bit           timed_waiting;
  int           timed_edge;
  ring_packet_t timed_packet;

  function automatic void report(string text);
    errors++;
    $display("ERROR %t ring: %s", $realtime, text);
  endfunction

  // Sender
  ring_packet_t current;
  int word_index;
  bit sending;

  initial begin
    ring_in_valid = 0;
    ring_in_sop = 0;
    ring_in_data = 0;
  end

  // The edge count only changes on rising edges and the releases come between them, so the
  // edge that samples a word driven here is known without a race against the release.
  function automatic void start_packet(ring_packet_t packet, longint start_edge);
    flight_t entry;
    current = packet;
    ring_in_valid = 1;
    ring_in_sop = 1;
    ring_in_data = current.word[0];
    word_index = 1;
    sending = current.words > 0;
    entry.packet = current;
    entry.entry_cycle = cycle;
    entry.start_edge = start_edge;
    entry.loss_allowed = start_edge < READY_EDGE;
    entry_time_of[current.id] = $realtime + 2.5;
    flight.push_back(entry);
  endfunction

  always @(negedge ring_clk) begin
    longint next_edge;
    next_edge = ring_rst_n ? edges_since_release + 1 : 0;
    if (sending && !ring_rst_n && !allow_in_reset)
      sending = 0;
    if (sending) begin
      ring_in_valid = 1;
      ring_in_sop = 0;
      ring_in_data = current.word[word_index];
      word_index++;
      if (word_index > int'(current.words))
        sending = 0;
    end else if (timed_waiting && ring_rst_n && next_edge >= timed_edge) begin
      if (next_edge > timed_edge)
        report($sformatf("packet %0d was due on edge %0d after the release but enters on edge %0d",
                         timed_packet.id, timed_edge, next_edge));
      timed_waiting = 0;
      start_packet(timed_packet, next_edge);
    end else if (send_queue.size() > 0 && (ring_rst_n || allow_in_reset)) begin
      start_packet(send_queue.pop_front(), next_edge);
    end else begin
      ring_in_valid = 0;
      ring_in_sop = xorshift(rng_state) % 2;
      ring_in_data = xorshift(rng_state);
    end
  end

  // Ring reset marks every packet in flight as possibly lost
  always @(negedge ring_rst_n) begin
    reset_count++;
    edges_since_release = 0;
    foreach (flight[i])
      flight[i].loss_allowed = 1;
  end

  always @(posedge ring_rst_n)
    edges_since_release = 0;

  // Receiver
  bit          rx_active;
  int          rx_count;
  logic [31:0] rx_header;
  logic [31:0] rx_first;

  function automatic void mark_lost(flight_t entry);
    int id;
    id = int'(entry.packet.id);
    if (!entry.loss_allowed)
      report($sformatf("packet %0d (header %h) lost without a ring reset", id, entry.packet.word[0]));
    lost[id] = 1;
    done[id] = 1;
    out_header[id] = 'x;
    out_data[id] = 'x;
    out_entry_cycle[id] = entry.entry_cycle;
    out_exit_cycle[id] = cycle;
    out_start_edge[id] = entry.start_edge;
  endfunction

  function automatic void finish_packet(bit truncated);
    flight_t entry;
    logic [31:0] sent;
    int id;
    entry = flight.pop_front();
    if (truncated) begin
      mark_lost(entry);
      return;
    end
    id = int'(entry.packet.id);
    sent = entry.packet.word[0];
    if (rx_header[31:28] !== sent[31:28] || rx_header[21:0] !== sent[21:0])
      report($sformatf("header %h left the ring as %h", sent, rx_header));
    if (rx_header[27:25] !== 3'd0)
      report($sformatf("header %h left the ring with hop %0d", sent, rx_header[27:25]));
    if (sent[27:25] == 3'd7) begin
      if (rx_header[24] !== 1'b0 || rx_header[23:22] !== OUTCOME_NONE)
        report($sformatf("header %h addressed no node but left as %h", sent, rx_header));
    end else if (rx_header[24] !== 1'b1 || rx_header[23:22] === OUTCOME_NONE) begin
      report($sformatf("header %h was not taken by its node, left as %h", sent, rx_header));
    end
    done[id] = 1;
    lost[id] = 0;
    out_header[id] = rx_header;
    out_data[id] = rx_first;
    out_entry_cycle[id] = entry.entry_cycle;
    out_exit_cycle[id] = cycle;
    out_start_edge[id] = entry.start_edge;
  endfunction

  function automatic bit strays_possible();
    return !ring_rst_n || edges_since_release <= STRAY_EDGES;
  endfunction

  always @(posedge ring_clk) begin
    bit consumed;
    cycle <= cycle + 1;
    if (ring_rst_n)
      edges_since_release++;
    consumed = 0;

    if (rx_active) begin
      if (ring_out_valid && !ring_out_sop) begin
        consumed = 1;
        if (rx_count == 0)
          rx_first = ring_out_data;
        rx_count++;
        if (rx_count == int'(flight[0].packet.words)) begin
          finish_packet(0);
          rx_active = 0;
        end
      end else begin
        finish_packet(1);
        rx_active = 0;
      end
    end

    if (ring_out_valid && ring_out_sop) begin
      int found;
      found = -1;
      foreach (flight[i])
        if (found < 0 && flight[i].packet.word[0][21:16] == ring_out_data[21:16])
          found = i;
      if (found < 0) begin
        if (!strays_possible())
          report($sformatf("header %h left the ring but was never sent", ring_out_data));
      end else begin
        while (found > 0) begin
          mark_lost(flight.pop_front());
          found--;
        end
        rx_count = 0;
        rx_header = ring_out_data;
        rx_first = 'x;
        if (flight[0].packet.words == 0)
          finish_packet(0);
        else
          rx_active = 1;
      end
    end else if (ring_out_valid && !consumed) begin
      if (!strays_possible())
        report($sformatf("data word %h left the ring outside a packet", ring_out_data));
    end

    // Packets that never come back
    while (flight.size() > (rx_active ? 1 : 0) && cycle - flight[rx_active ? 1 : 0].entry_cycle > LOSS_TIMEOUT) begin
      if (rx_active)
        mark_lost(flight[1]);
      else
        mark_lost(flight[0]);
      flight.delete(rx_active ? 1 : 0);
    end
  end

  // One packet, waiting for its outcome. With at_edge above 0 the header enters on exactly
  // that rising edge after the last release of ring_rst_n.
  task automatic transact(input logic [3:0][31:0] words, input int count, input int at_edge,
                          output logic [31:0] header, output logic [31:0] data, output bit was_lost,
                          output longint entry_cycle, output longint exit_cycle, output realtime entry_time,
                          output longint start_edge);
    ring_packet_t packet;
    int id;
    id = next_id;
    next_id++;
    packet.id = id;
    packet.words = count;
    packet.word = words;
    packet.word[0][21:16] = id[5:0];
    if (at_edge > 0) begin
      if (timed_waiting || (ring_rst_n && edges_since_release + 1 > at_edge))
        report($sformatf("packet %0d cannot be placed on edge %0d after the release", id, at_edge));
      timed_packet = packet;
      timed_edge = at_edge;
      timed_waiting = 1;
    end else begin
      send_queue.push_back(packet);
    end
    while (!done.exists(id))
      @(posedge ring_clk);
    header = out_header[id];
    data = out_data[id];
    was_lost = lost[id];
    entry_cycle = out_entry_cycle[id];
    exit_cycle = out_exit_cycle[id];
    entry_time = entry_time_of[id];
    start_edge = out_start_edge[id];
    done.delete(id);
    lost.delete(id);
    out_header.delete(id);
    out_data.delete(id);
    out_entry_cycle.delete(id);
    out_exit_cycle.delete(id);
    out_start_edge.delete(id);
    entry_time_of.delete(id);
  endtask

  function automatic bit idle();
    return send_queue.size() == 0 && flight.size() == 0 && !sending && !timed_waiting;
  endfunction

endmodule
