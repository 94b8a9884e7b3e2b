// Transmit side of one neighbor link. A three-entry queue whose head register
// drives tx_data directly, because the port leaves only 45% of the cycle
// inside the cluster. The hold sees the occupancy before this cycle's pop, so
// tx_ready never reaches the hold in its own cycle; the third entry keeps a
// streamed link at full rate under that rule.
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

  localparam int COUNT_BITS = $clog2(TX_DEPTH + 1);

  logic [TX_DEPTH-1:0][63:0] entries_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_popped;
  logic [COUNT_BITS-1:0] count_next;
  logic valid_q;
  logic pop;
  logic push_now;

  // occupancy
  assign tx_valid = valid_q;
  assign pop = tx_valid && tx_ready;
  assign push_now = push && !hold;
  assign count_popped = count_q - COUNT_BITS'(pop);
  assign count_next = count_popped + COUNT_BITS'(push_now);

  assign full_held = (count_q == COUNT_BITS'(TX_DEPTH));
  assign full_advanced = ((count_q + COUNT_BITS'(push)) >= COUNT_BITS'(TX_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_next;

      // tx_valid is this flop, and port_enable in its next value drops it one
      // cycle before the synchronized reset clears the queue.
      valid_q <= port_enable && (count_next != '0);
    end
  end

  // Entry 0 is the head. A pop shifts the queue down by one, and a push
  // lands in the first entry left free after that shift.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_q <= '0;
    end else begin
      for (int i = 0; i < TX_DEPTH; i++) begin
        if (push_now && (count_popped == COUNT_BITS'(i))) begin
          entries_q[i] <= push_words;
        end else if (pop && (i < TX_DEPTH - 1)) begin
          entries_q[i] <= entries_q[i + 1];
        end
      end
    end
  end

  assign tx_data = entries_q[0];

endmodule
