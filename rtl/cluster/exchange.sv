// Exchange crossbar. In T every lane result is captured in a transfer register
// at the spine centre, and the receive and vector queue heads that E will read
// are loaded into head registers beside them. In E every destination has its
// own multiplexer over these registers alone. The import words are registered
// here and may sit toward their tile, the transmit and observe words load in
// the link queues and the observe unit. Each import word has a clock gate that
// opens when its owner loads it outside a hold.
module exchange
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [TILES-1:0] tile_rst_n,
  input  logic hold,
  input  logic test_mode,

  // T stage
  input  logic [GLOBAL_LANES-1:0][31:0] lane_result,
  input  logic [1:0][31:0] east_head_kept,
  input  logic [1:0][31:0] east_head_popped,
  input  logic [1:0][31:0] west_head_kept,
  input  logic [1:0][31:0] west_head_popped,
  input  logic [3:0][31:0] vector_head_kept,
  input  logic [3:0][31:0] vector_head_popped,
  input  logic vector_empty,
  input  logic vector_single,
  input  logic [3:0][31:0] vector_push_data,

  // E-stage pops
  input  logic pop_east,
  input  logic pop_west,
  input  logic pop_vector,

  // E-stage selects
  input  logic [DESTS-1:0][GLOBAL_LANES+7:0] source_select,
  input  logic [DESTS-1:0] destination_load,

  // destinations
  output logic [TILES-1:0][1:0][31:0] import_word,
  output logic [1:0][31:0] east_transmit,
  output logic [1:0][31:0] west_transmit,
  output logic [3:0][31:0] observe_word
);

  logic [GLOBAL_LANES-1:0][31:0] transfer_q;
  logic [1:0][31:0] east_head_q;
  logic [1:0][31:0] west_head_q;
  logic [3:0][31:0] vector_head_q;
  logic [GLOBAL_LANES+7:0][31:0] sources;
  logic [DESTS-1:0][31:0] selected;
  logic [2*TILES-1:0][31:0] import_q;
  logic [3:0][31:0] vector_head_next;

  // Transfer registers. They have no reset. A core reset clears the hold at
  // its first edge and the tiles' results at the next, so these registers
  // hold zeros from its third edge on.
  logic transfer_clk;

  clock_gate u_transfer_gate (
    .clk(clk),
    .enable(!hold),
    .test_enable(test_mode),
    .gated_clk(transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_q <= lane_result;
  end

  // Queue heads. They follow their queues in every cycle, held or not, since
  // the queues take beats and pops on their own schedule. The pop and the
  // hold copy pick the candidate here, beside the pop's own register.
  always_comb begin
    if (pop_vector && !hold) begin
      vector_head_next = vector_single ? vector_push_data : vector_head_popped;
    end else begin
      vector_head_next = vector_empty ? vector_push_data : vector_head_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_head_q <= '0;
      west_head_q <= '0;
      vector_head_q <= '0;
    end else begin
      east_head_q <= (pop_east && !hold) ? east_head_popped : east_head_kept;
      west_head_q <= (pop_west && !hold) ? west_head_popped : west_head_kept;
      vector_head_q <= vector_head_next;
    end
  end

  // sources in select code order
  assign sources[GLOBAL_LANES-1:0] = transfer_q;
  assign sources[XSEL_LINK_BASE +: 2] = east_head_q;
  assign sources[XSEL_LINK_BASE + 2 +: 2] = west_head_q;
  assign sources[XSEL_VECTOR_BASE +: 4] = vector_head_q;

  for (genvar d = 0; d < DESTS; d++) begin : g_destination
    exchange_mux u_mux (
      .sources(sources),
      .select(source_select[d]),
      .word(selected[d])
    );
  end

  // Import words. They take their tile's reset, one cycle after the rest of
  // the cluster, since they may be placed toward the tile.
  for (genvar d = 0; d < 2 * TILES; d++) begin : g_import
    logic import_clk;

    clock_gate u_import_gate (
      .clk(clk),
      .enable((destination_load[DEST_IMPORT_BASE + d] && !hold) || !tile_rst_n[d / 2]),
      .test_enable(test_mode),
      .gated_clk(import_clk)
    );

    always_ff @(posedge import_clk) begin
      if (!tile_rst_n[d / 2]) begin
        import_q[d] <= '0;
      end else begin
        import_q[d] <= selected[DEST_IMPORT_BASE + d];
      end
    end
  end

  assign import_word = import_q;
  assign east_transmit = selected[DEST_LINK_BASE +: 2];
  assign west_transmit = selected[DEST_LINK_BASE + 2 +: 2];
  assign observe_word = selected[DEST_OBSERVE_BASE +: 4];

endmodule
