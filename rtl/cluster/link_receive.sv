// Receive side of one neighbor link: four-entry queue with a registered ready.
// The head register beside the exchange picks between two registers kept
// here, the present head entry and the entry behind it, so that neither the
// hold nor the pop has to reach the storage and come back in one cycle. Both
// follow the entries as they stand at the start of the cycle, because a beat
// that arrives counts for the hold only one cycle later.
module link_receive
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic port_enable,

  // port
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [63:0] rx_data,

  // exchange side
  input  logic pop,
  output logic [1:0][31:0] head_kept,
  output logic [1:0][31:0] head_popped,

  // empty in the next cycle, with and without the E-stage pop, before arrivals
  output logic empty_held,
  output logic empty_advanced
);

  logic [RX_DEPTH-1:0][63:0] entries_q;
  logic [RX_DEPTH-1:0] read_select_q;
  logic [RX_DEPTH-1:0] read_select_next;
  logic [1:0] write_pointer_q;
  logic [2:0] count_q;
  logic [2:0] count_held;
  logic [2:0] count_advanced;
  logic [2:0] count_next;
  logic ready_q;
  logic push;
  logic pop_now;
  logic [2:0] count_popped;
  logic ready_held;
  logic ready_advanced;
  logic [RX_DEPTH-1:0] write_select;
  logic [RX_DEPTH-1:0][63:0] entries_next;
  logic [63:0] kept_next;
  logic [63:0] popped_next;
  logic [63:0] kept_q;
  logic [63:0] popped_q;

  // occupancy
  assign rx_ready = ready_q;
  assign push = rx_valid && rx_ready;
  assign pop_now = pop && !hold;
  assign count_held = count_q + {2'd0, push};
  assign count_advanced = count_held - {2'd0, pop};
  assign count_next = hold ? count_held : count_advanced;
  // The hold ignores this cycle's arrival, so that rx_valid, late at the
  // port, never reaches the hold across the die. An arrived beat counts for
  // the hold one cycle later.
  assign empty_held = (count_q == 3'd0);
  assign empty_advanced = (count_q <= {2'd0, pop});

  // ready with and without this cycle's push, since rx_valid arrives late,
  // and with and without the E-stage pop, which the late hold decides
  assign count_popped = count_q - {2'd0, pop};
  assign ready_held = push ? (count_q + 3'd1 <= 3'(RX_DEPTH - 2)) : (count_q <= 3'(RX_DEPTH - 2));
  assign ready_advanced = push ? (count_popped + 3'd1 <= 3'(RX_DEPTH - 2)) : (count_popped <= 3'(RX_DEPTH - 2));

  assign read_select_next = pop_now ? {read_select_q[RX_DEPTH-2:0], read_select_q[RX_DEPTH-1]} : read_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q <= RX_DEPTH'(1);
      write_pointer_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      read_select_q <= read_select_next;
      write_pointer_q <= write_pointer_q + {1'b0, push};
      count_q <= count_next;

      // rx_ready is this flop, and port_enable in its next value drops it one
      // cycle before the synchronized reset clears the queue.
      ready_q <= port_enable && (hold ? ready_held : ready_advanced);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_q <= '0;
    end else if (push) begin
      entries_q[write_pointer_q] <= rx_data;
    end
  end

  // head candidates of the next cycle
  always_comb begin
    kept_next = '0;
    popped_next = '0;
    for (int i = 0; i < RX_DEPTH; i++) begin
      write_select[i] = push && (write_pointer_q == 2'(i));
      entries_next[i] = write_select[i] ? rx_data : entries_q[i];
    end
    for (int i = 0; i < RX_DEPTH; i++) begin
      kept_next = kept_next | (entries_next[i] & {64{read_select_next[i]}});
      popped_next = popped_next | (entries_next[(i + 1) % RX_DEPTH] & {64{read_select_next[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_q <= '0;
      popped_q <= '0;
    end else begin
      kept_q <= kept_next;
      popped_q <= popped_next;
    end
  end

  assign head_kept = kept_q;
  assign head_popped = popped_q;

endmodule
