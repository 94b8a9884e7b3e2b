// Vector queue of four 128-bit beats. The head register beside the exchange
// picks between two registers kept here, the present head entry and the entry
// behind it, or takes the pushed beat when the queue is empty after that
// cycle's pop, since a beat pushed into an empty queue counts for the hold in
// the next cycle. Two flags tell the exchange whether the queue holds no beat
// or one. Without a push the head then holds a word that no issue cycle reads,
// since the empty queue holds the cluster. Beats come from the load port's
// staging register, so the port's pins stay off these paths.
module vector_queue
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,

  // load side
  input  logic push,
  input  logic [127:0] push_data,
  output logic room_one,
  output logic room_two,

  // exchange side
  input  logic pop,
  output logic [3:0][31:0] head_kept,
  output logic [3:0][31:0] head_popped,
  output logic head_empty,
  output logic head_single,

  // empty in the next cycle, with and without the E-stage pop
  output logic empty_held,
  output logic empty_advanced
);

  logic [VECTOR_DEPTH-1:0][127:0] entries_q;
  logic [VECTOR_DEPTH-1:0] read_select_q;
  logic [VECTOR_DEPTH-1:0] read_select_next;
  logic [VECTOR_DEPTH-1:0][127:0] entries_next;
  logic [127:0] kept_next;
  logic [127:0] popped_next;
  logic [127:0] kept_q;
  logic [127:0] popped_q;
  logic empty_q;
  logic single_q;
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
  assign room_one = (count_next < 3'(VECTOR_DEPTH));
  assign room_two = (count_next < 3'(VECTOR_DEPTH - 1));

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

  // head candidates of the next cycle
  always_comb begin
    kept_next = '0;
    popped_next = '0;
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      entries_next[i] = (push && (write_pointer_q == 2'(i))) ? push_data : entries_q[i];
    end
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      kept_next = kept_next | (entries_next[i] & {128{read_select_next[i]}});
      popped_next = popped_next | (entries_next[(i + 1) % VECTOR_DEPTH] & {128{read_select_next[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_q <= '0;
      popped_q <= '0;
      empty_q <= 1'b1;
      single_q <= 1'b0;
    end else begin
      kept_q <= kept_next;
      popped_q <= popped_next;
      empty_q <= (count_next == 3'd0);
      single_q <= (count_next == 3'd1);
    end
  end

  assign head_kept = kept_q;
  assign head_popped = popped_q;
  assign head_empty = empty_q;
  assign head_single = single_q;

endmodule
