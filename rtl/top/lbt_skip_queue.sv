// Queue of skipped-slot reports waiting for the result stream
module lbt_skip_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [15:0] push_slot,
  input  logic [1:0]  push_reason,
  output logic        full,
  output logic        head_valid,
  output logic [15:0] head_slot,
  output logic [1:0]  head_reason,
  input  logic        pop
);

  localparam int PW = $clog2(DEPTH);

  logic [15:0]   slot_mem [DEPTH];
  logic [1:0]    reason_mem [DEPTH];
  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [PW:0]   count;
  logic          do_push;
  logic          do_pop;

  assign full = (count == (PW+1)'(DEPTH));
  assign head_valid = (count != '0);
  assign do_push = push & ~full;
  assign do_pop = pop & head_valid;
  assign head_slot = slot_mem[read_ptr];
  assign head_reason = reason_mem[read_ptr];

  // Entries
  always_ff @(posedge clk) begin
    if (do_push) begin
      slot_mem[write_ptr] <= push_slot;
      reason_mem[write_ptr] <= push_reason;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PW+1)'(do_push) - (PW+1)'(do_pop);
    end
  end

endmodule
