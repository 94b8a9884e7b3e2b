// Cluster hold. The tiles' hold_req flops and one cluster flop are ORed at the
// spine center, so that the hold reaches the tiles within their input budget.
// The cluster flop carries the queue and dump conditions of the next cycle.
// Both candidate values, for a held cycle and for an issue cycle, are built
// from registered state and outside arrivals, and the late hold only selects.
module hold_control
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // hold
  input  logic [TILES-1:0] hold_req,
  output logic hold,
  output logic conflict,

  // queue use of the words in X and E
  input  logic vector_need_x,
  input  logic vector_need_e,
  input  logic east_need_x,
  input  logic east_need_e,
  input  logic west_need_x,
  input  logic west_need_e,
  input  logic east_push_x,
  input  logic east_push_e,
  input  logic west_push_x,
  input  logic west_push_e,

  // queue state in the next cycle
  input  logic vector_empty_held,
  input  logic vector_empty_advanced,
  input  logic east_empty_held,
  input  logic east_empty_advanced,
  input  logic west_empty_held,
  input  logic west_empty_advanced,
  input  logic east_full_held,
  input  logic east_full_advanced,
  input  logic west_full_held,
  input  logic west_full_advanced,

  // dump
  input  logic end_observe,
  input  logic dump_pending,
  input  logic [2:0] result_free,
  input  logic [1:0] pair_enable_next,

  // long-hold status
  input  logic clear,
  output logic link_stall,
  output logic link_wait
);

  logic cluster_hold_q;
  logic stall_hold_q;
  logic wait_hold_q;
  logic [7:0] stall_count_q;
  logic [7:0] wait_count_q;
  logic link_stall_q;
  logic link_wait_q;
  logic short_of_room;
  logic wait_held;
  logic wait_advanced;
  logic stall_held;
  logic stall_advanced;
  logic vector_held;
  logic vector_advanced;
  logic dump_held;
  logic dump_advanced;
  logic [1:0] pairs_enabled;

  // next-cycle conditions
  assign pairs_enabled = {1'b0, pair_enable_next[0]} + {1'b0, pair_enable_next[1]};
  assign short_of_room = (result_free < {1'b0, pairs_enabled});

  assign vector_held = vector_need_e && vector_empty_held;
  assign vector_advanced = vector_need_x && vector_empty_advanced;
  assign wait_held = (east_need_e && east_empty_held) || (west_need_e && west_empty_held);
  assign wait_advanced = (east_need_x && east_empty_advanced) || (west_need_x && west_empty_advanced);
  assign stall_held = (east_push_e && east_full_held) || (west_push_e && west_full_held);
  assign stall_advanced = (east_push_x && east_full_advanced) || (west_push_x && west_full_advanced);
  assign dump_held = dump_pending && short_of_room;
  assign dump_advanced = end_observe && short_of_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_hold_q <= 1'b0;
      stall_hold_q <= 1'b0;
      wait_hold_q <= 1'b0;
    end else begin
      cluster_hold_q <= hold ? (vector_held || wait_held || stall_held || dump_held)
                             : (vector_advanced || wait_advanced || stall_advanced || dump_advanced);
      stall_hold_q <= hold ? stall_held : stall_advanced;
      wait_hold_q <= hold ? wait_held : wait_advanced;
    end
  end

  // hold OR
  assign conflict = |hold_req;
  assign hold = conflict || cluster_hold_q;

  // holds lasting 256 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count_q <= '0;
      wait_count_q <= '0;
      link_stall_q <= 1'b0;
      link_wait_q <= 1'b0;
    end else begin
      stall_count_q <= stall_hold_q ? stall_count_q + {7'd0, (stall_count_q != 8'hFF)} : 8'd0;
      wait_count_q <= wait_hold_q ? wait_count_q + {7'd0, (wait_count_q != 8'hFF)} : 8'd0;
      link_stall_q <= (link_stall_q && !clear) || (stall_hold_q && (stall_count_q == 8'hFF));
      link_wait_q <= (link_wait_q && !clear) || (wait_hold_q && (wait_count_q == 8'hFF));
    end
  end

  assign link_stall = link_stall_q;
  assign link_wait = link_wait_q;

endmodule
