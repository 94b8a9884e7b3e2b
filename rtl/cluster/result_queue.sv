// Result queue of four beats in front of the result port, filled one or two
// beats at a time by the dump, pair 0 first. The port is driven from copies
// of the head entry that are loaded with the next cycle's head, so result_data
// comes from flops through one select. Each entry loads through a clock gate
// that the hold closes. The occupancy, the write pointer and the head copy
// are each kept twice, as if the dump's beats were taken and as if they were
// not, and a flop that samples the hold picks between the two after the edge,
// with a copy of that flop for the 49 head bits at the port. So the hold
// reaches only the entry gates, the two flops and result_valid, which must
// itself be a flop.
module result_queue
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic test_mode,
  input  logic port_enable,

  // dump side
  input  logic [1:0] offer,
  input  logic [1:0][48:0] beat,
  output logic [2:0] free_after_pop,

  // port
  output logic result_valid,
  input  logic result_ready,
  output logic [63:0] result_data
);

  logic held_q;
  logic port_held_q;
  logic [RESULT_DEPTH-1:0][48:0] entries_q;
  logic [1:0] read_pointer_q;
  logic [1:0] write_pointer_held_q;
  logic [1:0] write_pointer_pushed_q;
  logic [2:0] count_held_q;
  logic [2:0] count_pushed_q;
  logic valid_q;
  logic [48:0] head_held_q;
  logic [48:0] head_pushed_q;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic [48:0] head;
  logic pop;
  logic [1:0] push_count;
  logic [2:0] count_held;
  logic [2:0] count_pushed;
  logic [1:0] read_pointer_next;
  logic [1:0] second_pointer;
  logic [48:0] first_beat;
  logic write_first;
  logic write_second;
  logic [RESULT_DEPTH-1:0] entry_load;
  logic [48:0] head_held;
  logic [48:0] head_pushed;

  // state after the last edge, as the hold at that edge chose it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      port_held_q <= 1'b0;
    end else begin
      held_q <= hold;
      port_held_q <= hold;
    end
  end

  assign write_pointer = held_q ? write_pointer_held_q : write_pointer_pushed_q;
  assign count = held_q ? count_held_q : count_pushed_q;
  assign result_valid = valid_q;
  assign head = port_held_q ? head_held_q : head_pushed_q;

  // occupancy, with the offered beats taken or not
  assign pop = result_valid && result_ready;
  assign push_count = {1'b0, offer[0]} + {1'b0, offer[1]};
  assign count_held = count - {2'd0, pop};
  assign count_pushed = count + {1'b0, push_count} - {2'd0, pop};
  assign free_after_pop = 3'(RESULT_DEPTH) - count + {2'd0, pop};
  assign read_pointer_next = read_pointer_q + {1'b0, pop};

  // result_valid is this flop, and port_enable in its next value drops it
  // one cycle before the synchronized reset clears the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_held_q <= '0;
      write_pointer_pushed_q <= '0;
      count_held_q <= '0;
      count_pushed_q <= '0;
      valid_q <= 1'b0;
    end else begin
      read_pointer_q <= read_pointer_next;
      write_pointer_held_q <= write_pointer;
      write_pointer_pushed_q <= write_pointer + push_count;
      count_held_q <= count_held;
      count_pushed_q <= count_pushed;
      valid_q <= port_enable && (hold ? (count_held != 3'd0) : (count_pushed != 3'd0));
    end
  end

  // storage
  assign first_beat = offer[0] ? beat[0] : beat[1];
  assign write_first = offer[0] || offer[1];
  assign write_second = offer[0] && offer[1];
  assign second_pointer = write_pointer + 2'd1;

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_entry
    logic entry_clk;

    assign entry_load[i] = (write_first && (write_pointer == 2'(i))) || (write_second && (second_pointer == 2'(i)));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable((entry_load[i] && !hold) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entries_q[i] <= '0;
      end else begin
        entries_q[i] <= (write_pointer == 2'(i)) ? first_beat : beat[1];
      end
    end
  end

  // head copy for the port
  assign head_held = entries_q[read_pointer_next];

  always_comb begin
    if (write_first && (write_pointer == read_pointer_next)) begin
      head_pushed = first_beat;
    end else if (write_second && (second_pointer == read_pointer_next)) begin
      head_pushed = beat[1];
    end else begin
      head_pushed = head_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_held_q <= '0;
      head_pushed_q <= '0;
    end else begin
      head_held_q <= head_held;
      head_pushed_q <= head_pushed;
    end
  end

  assign result_data = {15'd0, head};

endmodule
