// Vector queue of four 128-bit beats. The head that E reads next cycle goes to
// a register beside the exchange. A beat pushed into an empty queue counts for
// the hold in the next cycle, so the port's data goes straight into that
// register whenever the queue is empty after this cycle's pop. Without a push
// the register then holds a word that no issue cycle reads, since the empty
// queue holds the cluster, and load_valid stays off the register's path.
module vector_queue
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,

  // load side
  input  logic push,
  input  logic [127:0] push_data,
  output logic room_next,

  // exchange side
  input  logic pop,
  output logic [3:0][31:0] head_next,

  // empty in the next cycle, with and without the E-stage pop
  output logic empty_held,
  output logic empty_advanced
);

  logic [VECTOR_DEPTH-1:0][127:0] entries_q;
  logic [VECTOR_DEPTH-1:0] read_select_q;
  logic [VECTOR_DEPTH-1:0] read_select_next;
  logic empty_after_pop;
  logic [1:0] write_pointer_q;
  logic [2:0] count_q;
  logic [2:0] count_held;
  logic [2:0] count_advanced;
  logic [2:0] count_next;
  logic pop_now;

  // occupancy
  assign pop_now = pop && !hold;
  assign count_held = count_q + {2'd0, push};
  assign count_advanced = count_held - {2'd0, pop};
  assign count_next = hold ? count_held : count_advanced;
  assign empty_held = (count_held == 3'd0);
  assign empty_advanced = (count_advanced == 3'd0);
  assign room_next = (count_next < 3'(VECTOR_DEPTH));

  assign read_select_next = pop_now ? {read_select_q[VECTOR_DEPTH-2:0], read_select_q[VECTOR_DEPTH-1]}
                                    : read_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q <= VECTOR_DEPTH'(1);
      write_pointer_q <= '0;
      count_q <= '0;
    end else begin
      read_select_q <= read_select_next;
      write_pointer_q <= write_pointer_q + {1'b0, push};
      count_q <= count_next;
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_q <= '0;
    end else if (push) begin
      entries_q[write_pointer_q] <= push_data;
    end
  end

  // head of the next cycle
  assign empty_after_pop = (count_q == {2'd0, pop_now});

  always_comb begin
    head_next = '0;
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      head_next = head_next | (entries_q[i] & {128{read_select_next[i]}});
    end
    if (empty_after_pop) begin
      head_next = push_data;
    end
  end

endmodule
