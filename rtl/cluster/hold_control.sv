// Cluster hold. The hold is a register at the spine centre, so that it leaves
// every copy early in the cycle. Its next value is the OR of the tiles'
// request bit for the coming cycle and the cluster's own queue and dump
// conditions, each prepared twice, for a held cycle and for an issue cycle,
// and the present hold picks one. Every group of loads (a tile, an SRAM group,
// a unit) has its own copy of the register with the same next value.
module hold_control
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // tile requests, bit 0 if this cycle issues and bit 1 if it is held
  input  logic [TILES-1:0][1:0] hold_req,

  // hold copies
  output logic [TILES-1:0] tile_hold,
  output logic [TILES-1:0] group_hold,
  output logic sequencer_hold,
  output logic select_hold,
  output logic exchange_hold,
  output logic east_hold,
  output logic west_hold,
  output logic vector_hold,
  output logic result_hold,
  output logic counter_hold,
  output logic conflict,

  // queue use of the words in T and E
  input  logic vector_need_t,
  input  logic vector_need_e,
  input  logic east_need_t,
  input  logic east_need_e,
  input  logic west_need_t,
  input  logic west_need_e,
  input  logic east_push_t,
  input  logic east_push_e,
  input  logic west_push_t,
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

  localparam int UNITS = 8;

  logic hold_q;
  logic [TILES-1:0] tile_hold_q;
  logic [TILES-1:0] group_hold_q;
  logic [UNITS-1:0] unit_hold_q;
  logic conflict_q;
  logic stall_hold_q;
  logic wait_hold_q;
  logic [7:0] stall_count_q;
  logic [7:0] wait_count_q;
  logic link_stall_q;
  logic link_wait_q;
  logic [TILES-1:0] request_issued;
  logic [TILES-1:0] request_held;
  logic tiles_next;
  logic hold_next;
  logic short_of_room;
  logic wait_held;
  logic wait_advanced;
  logic stall_held;
  logic stall_advanced;
  logic vector_held;
  logic vector_advanced;
  logic dump_held;
  logic dump_advanced;
  logic cluster_held;
  logic cluster_advanced;
  logic [1:0] pairs_enabled;

  // tile requests for the next cycle
  for (genvar t = 0; t < TILES; t++) begin : g_request
    assign request_issued[t] = hold_req[t][0];
    assign request_held[t] = hold_req[t][1];
  end

  assign tiles_next = hold_q ? (|request_held) : (|request_issued);

  // Cluster conditions of the next cycle. The word in E then is the T word if
  // this cycle issues and the E word if it is held.
  assign pairs_enabled = {1'b0, pair_enable_next[0]} + {1'b0, pair_enable_next[1]};
  assign short_of_room = (result_free < {1'b0, pairs_enabled});

  assign vector_held = vector_need_e && vector_empty_held;
  assign vector_advanced = vector_need_t && vector_empty_advanced;
  assign wait_held = (east_need_e && east_empty_held) || (west_need_e && west_empty_held);
  assign wait_advanced = (east_need_t && east_empty_advanced) || (west_need_t && west_empty_advanced);
  assign stall_held = (east_push_e && east_full_held) || (west_push_e && west_full_held);
  assign stall_advanced = (east_push_t && east_full_advanced) || (west_push_t && west_full_advanced);
  assign dump_held = dump_pending && short_of_room;
  assign dump_advanced = end_observe && short_of_room;
  assign cluster_held = vector_held || wait_held || stall_held || dump_held;
  assign cluster_advanced = vector_advanced || wait_advanced || stall_advanced || dump_advanced;

  assign hold_next = tiles_next || (hold_q ? cluster_held : cluster_advanced);

  // hold and its copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      tile_hold_q <= '0;
      group_hold_q <= '0;
      unit_hold_q <= '0;
      conflict_q <= 1'b0;
      stall_hold_q <= 1'b0;
      wait_hold_q <= 1'b0;
    end else begin
      hold_q <= hold_next;
      tile_hold_q <= {TILES{hold_next}};
      group_hold_q <= {TILES{hold_next}};
      unit_hold_q <= {UNITS{hold_next}};
      conflict_q <= tiles_next;
      stall_hold_q <= hold_q ? stall_held : stall_advanced;
      wait_hold_q <= hold_q ? wait_held : wait_advanced;
    end
  end

  assign tile_hold = tile_hold_q;
  assign group_hold = group_hold_q;
  assign sequencer_hold = unit_hold_q[0];
  assign select_hold = unit_hold_q[1];
  assign exchange_hold = unit_hold_q[2];
  assign east_hold = unit_hold_q[3];
  assign west_hold = unit_hold_q[4];
  assign vector_hold = unit_hold_q[5];
  assign result_hold = unit_hold_q[6];
  assign counter_hold = unit_hold_q[7];
  assign conflict = conflict_q;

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
