// Result queue of four beats in front of the result port, filled one or two
// beats at a time by the dump, pair 0 first. The port is driven from a copy of
// the head entry that is loaded with the next cycle's head, so result_data
// comes straight from flops.
module result_queue
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,

  // dump side
  input  logic [1:0] push,
  input  logic [1:0][48:0] beat,
  output logic [2:0] free_after_pop,

  // port
  output logic result_valid,
  input  logic result_ready,
  output logic [63:0] result_data
);

  logic [RESULT_DEPTH-1:0][48:0] entries_q;
  logic [1:0] read_pointer_q;
  logic [1:0] write_pointer_q;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic valid_q;
  logic [48:0] head_q;
  logic pop;
  logic [1:0] push_count;
  logic [1:0] read_pointer_next;
  logic [1:0] second_pointer;
  logic [48:0] first_beat;
  logic write_first;
  logic write_second;
  logic [48:0] head_next;

  // occupancy
  assign result_valid = valid_q;
  assign pop = result_valid && result_ready;
  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  assign count_next = count_q + {1'b0, push_count} - {2'd0, pop};
  assign free_after_pop = 3'(RESULT_DEPTH) - count_q + {2'd0, pop};
  assign read_pointer_next = read_pointer_q + {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      read_pointer_q <= read_pointer_next;
      write_pointer_q <= write_pointer_q + push_count;
      count_q <= count_next;

      // result_valid is this flop, and port_enable in its next value drops it
      // one cycle before the synchronized reset clears the queue.
      valid_q <= port_enable && (count_next != 3'd0);
    end
  end

  // storage
  assign first_beat = push[0] ? beat[0] : beat[1];
  assign write_first = push[0] || push[1];
  assign write_second = push[0] && push[1];
  assign second_pointer = write_pointer_q + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_q <= '0;
    end else begin
      if (write_first) begin
        entries_q[write_pointer_q] <= first_beat;
      end
      if (write_second) begin
        entries_q[second_pointer] <= beat[1];
      end
    end
  end

  // head copy for the port
  always_comb begin
    if (write_first && (write_pointer_q == read_pointer_next)) begin
      head_next = first_beat;
    end else if (write_second && (second_pointer == read_pointer_next)) begin
      head_next = beat[1];
    end else begin
      head_next = entries_q[read_pointer_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= head_next;
    end
  end

  assign result_data = {15'd0, head_q};

endmodule
