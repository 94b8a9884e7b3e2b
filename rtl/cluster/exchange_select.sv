// Cluster copies of the owner lanes' xsel and pop fields, carried through D,
// R, X and T in step with the tiles so that they act in E. Each destination's
// select is decoded on its way into E into a one-hot group of eight sources
// and a one-hot index within the group, so the multiplexers see a one-hot
// select one AND gate after the flops. The queues that the words in T and in
// E use are flags decoded one stage ahead, for the hold conditions. Its
// registers share one clock gate that the hold closes.
module exchange_select
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic test_mode,

  // F stage
  input  logic [TILES-1:0] instr_valid,
  input  logic [DESTS+2:0][7:0] control_field,

  // E stage selects and pops
  output logic [DESTS-1:0][GLOBAL_LANES+7:0] source_select,
  output logic [DESTS-1:0] destination_load,
  output logic pop_vector,
  output logic pop_east,
  output logic pop_west,

  // queue use of the words in T and E
  output logic vector_need_t,
  output logic vector_need_e,
  output logic east_need_t,
  output logic east_need_e,
  output logic west_need_t,
  output logic west_need_e,
  output logic east_push_t,
  output logic east_push_e,
  output logic west_push_t,
  output logic west_push_e
);

  localparam int SOURCES = GLOBAL_LANES + 8;
  localparam int GROUPS = SOURCES / 8;

  logic [DESTS-1:0][5:0] select_decode_q;
  logic [DESTS-1:0][5:0] select_read_q;
  logic [DESTS-1:0][5:0] select_execute_q;
  logic [DESTS-1:0][5:0] select_transfer_q;
  logic [2:0] pop_decode_q;
  logic [2:0] pop_read_q;
  logic [2:0] pop_execute_q;
  logic [2:0] pop_transfer_q;
  logic [DESTS-1:0][GROUPS-1:0] group_next;
  logic [DESTS-1:0][7:0] index_next;
  logic [DESTS-1:0] load_next;
  logic [DESTS-1:0][GROUPS-1:0] group_q;
  logic [DESTS-1:0][7:0] index_q;
  logic [DESTS-1:0] load_q;
  logic [2:0] pop_exchange_q;
  logic [4:0] need_next;
  logic [4:0] need_transfer_q;
  logic [4:0] need_q;
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(!hold || !rst_n),
    .test_enable(test_mode),
    .gated_clk(stage_clk)
  );

  // F to D, D to R, R to X and X to T
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      select_decode_q <= {DESTS{XSEL_NONE}};
      select_read_q <= {DESTS{XSEL_NONE}};
      select_execute_q <= {DESTS{XSEL_NONE}};
      select_transfer_q <= {DESTS{XSEL_NONE}};
      pop_decode_q <= '0;
      pop_read_q <= '0;
      pop_execute_q <= '0;
      pop_transfer_q <= '0;
    end else begin
      for (int d = 0; d < DESTS; d++) begin
        select_decode_q[d] <= instr_valid[d / LANES] ? control_field[d][XSEL_HI:XSEL_LO] : XSEL_NONE;
      end
      pop_decode_q[0] <= instr_valid[OWNER_VECTOR_POP / LANES]
                         && control_field[OWNER_VECTOR_POP][POP_VECTOR_BIT];
      pop_decode_q[1] <= instr_valid[OWNER_EAST_POP / LANES]
                         && control_field[OWNER_EAST_POP][POP_LINK_BIT];
      pop_decode_q[2] <= instr_valid[OWNER_WEST_POP / LANES]
                         && control_field[OWNER_WEST_POP][POP_LINK_BIT];
      select_read_q <= select_decode_q;
      select_execute_q <= select_read_q;
      select_transfer_q <= select_execute_q;
      pop_read_q <= pop_decode_q;
      pop_execute_q <= pop_read_q;
      pop_transfer_q <= pop_execute_q;
    end
  end

  // Pre-decode in T. Codes past the last source match no group, so they act
  // as none.
  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      for (int j = 0; j < GROUPS; j++) begin
        group_next[d][j] = (select_transfer_q[d][5:3] == 3'(j));
      end
      for (int i = 0; i < 8; i++) begin
        index_next[d][i] = (select_transfer_q[d][2:0] == 3'(i));
      end
      load_next[d] = |group_next[d];
    end
  end

  // Queue use, decoded in X and held in T, so the hold conditions start at
  // flags.
  always_comb begin
    need_next[0] = pop_execute_q[0];
    need_next[1] = pop_execute_q[1];
    need_next[2] = pop_execute_q[2];
    for (int d = 0; d < DESTS; d++) begin
      need_next[0] = need_next[0] || (select_execute_q[d][5:2] == XSEL_VECTOR_BASE[5:2]);
      need_next[1] = need_next[1] || (select_execute_q[d][5:1] == XSEL_LINK_BASE[5:1]);
      need_next[2] = need_next[2] || (select_execute_q[d][5:1] == (XSEL_LINK_BASE[5:1] + 5'd1));
    end
    need_next[3] = 1'b0;
    need_next[4] = 1'b0;
    for (int d = DEST_LINK_BASE; d < DEST_LINK_BASE + 2; d++) begin
      need_next[3] = need_next[3] || (select_execute_q[d][5:3] < 3'(GROUPS));
    end
    for (int d = DEST_LINK_BASE + 2; d < DEST_LINK_BASE + 4; d++) begin
      need_next[4] = need_next[4] || (select_execute_q[d][5:3] < 3'(GROUPS));
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      need_transfer_q <= '0;
    end else begin
      need_transfer_q <= need_next;
    end
  end

  // T to E
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      group_q <= '0;
      index_q <= '0;
      load_q <= '0;
      pop_exchange_q <= '0;
      need_q <= '0;
    end else begin
      group_q <= group_next;
      index_q <= index_next;
      load_q <= load_next;
      pop_exchange_q <= pop_transfer_q;
      need_q <= need_transfer_q;
    end
  end

  // one-hot source selects
  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      for (int s = 0; s < SOURCES; s++) begin
        source_select[d][s] = group_q[d][s / 8] && index_q[d][s % 8];
      end
    end
  end

  assign destination_load = load_q;
  assign pop_vector = pop_exchange_q[0];
  assign pop_east = pop_exchange_q[1];
  assign pop_west = pop_exchange_q[2];
  assign vector_need_t = need_transfer_q[0];
  assign vector_need_e = need_q[0];
  assign east_need_t = need_transfer_q[1];
  assign east_need_e = need_q[1];
  assign west_need_t = need_transfer_q[2];
  assign west_need_e = need_q[2];
  assign east_push_t = need_transfer_q[3];
  assign east_push_e = need_q[3];
  assign west_push_t = need_transfer_q[4];
  assign west_push_e = need_q[4];

endmodule
