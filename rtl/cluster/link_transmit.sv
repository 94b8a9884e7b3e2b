// Transmit side of one neighbor link. A two-entry queue whose head register
// drives tx_data directly, because the port leaves only 45% of the cycle
// inside the cluster.
module link_transmit
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic port_enable,

  // exchange side
  input  logic push,
  input  logic [1:0][31:0] push_words,

  // port
  output logic tx_valid,
  input  logic tx_ready,
  output logic [63:0] tx_data,

  // full in the next cycle, with and without the E-stage push, before pops
  output logic full_held,
  output logic full_advanced
);

  logic [63:0] head_q;
  logic [63:0] tail_q;
  logic [1:0] count_q;
  logic [1:0] count_held;
  logic [1:0] count_advanced;
  logic [1:0] count_next;
  logic valid_q;
  logic pop;
  logic push_now;
  logic head_from_push;
  logic head_from_tail;
  logic tail_from_push;

  // occupancy
  assign tx_valid = valid_q;
  assign pop = tx_valid && tx_ready;
  assign push_now = push && !hold;
  assign count_held = count_q - {1'b0, pop};
  assign count_advanced = count_held + {1'b0, push};
  assign count_next = hold ? count_held : count_advanced;
  // The hold ignores this cycle's pop, so that tx_ready, late at the port,
  // never reaches the hold across the die. A departed beat frees its entry
  // for the hold one cycle later.
  assign full_held = (count_q == 2'(TX_DEPTH));
  assign full_advanced = ((count_q + {1'b0, push}) >= 2'(TX_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_next;

      // tx_valid is this flop, and port_enable in its next value drops it one
      // cycle before the synchronized reset clears the queue.
      valid_q <= port_enable && (count_next != 2'd0);
    end
  end

  // head and tail
  assign head_from_push = push_now && (count_held == 2'd0);
  assign head_from_tail = pop && (count_q == 2'd2);
  assign tail_from_push = push_now && (count_held == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      if (head_from_push) begin
        head_q <= push_words;
      end else if (head_from_tail) begin
        head_q <= tail_q;
      end
      if (tail_from_push) begin
        tail_q <= push_words;
      end
    end
  end

  assign tx_data = head_q;

endmodule
