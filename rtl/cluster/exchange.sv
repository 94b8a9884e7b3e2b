// Exchange crossbar. Every destination has its own multiplexer over the lane
// results, the two receive queue heads and the vector queue head. The import
// words are registered here, the transmit and observe words in the link
// queues and the observe unit. Each import word has a clock gate that opens
// when its owner loads it outside a hold, so the multiplexer feeds the flops
// directly and the late hold reaches one enable per word.
module exchange
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic test_mode,

  // sources
  input  logic [GLOBAL_LANES-1:0][31:0] lane_result,
  input  logic [1:0][31:0] east_head,
  input  logic [1:0][31:0] west_head,
  input  logic [3:0][31:0] vector_head,

  // E-stage selects
  input  logic [DESTS-1:0][GLOBAL_LANES+7:0] source_select,
  input  logic [DESTS-1:0] destination_load,

  // destinations
  output logic [TILES-1:0][1:0][31:0] import_word,
  output logic [1:0][31:0] east_transmit,
  output logic [1:0][31:0] west_transmit,
  output logic [3:0][31:0] observe_word
);

  logic [GLOBAL_LANES+7:0][31:0] sources;
  logic [DESTS-1:0][31:0] selected;
  logic [2*TILES-1:0][31:0] import_q;

  // sources in select code order
  assign sources[GLOBAL_LANES-1:0] = lane_result;
  assign sources[XSEL_LINK_BASE +: 2] = east_head;
  assign sources[XSEL_LINK_BASE + 2 +: 2] = west_head;
  assign sources[XSEL_VECTOR_BASE +: 4] = vector_head;

  for (genvar d = 0; d < DESTS; d++) begin : g_destination
    exchange_mux u_mux (
      .sources(sources),
      .select(source_select[d]),
      .word(selected[d])
    );
  end

  // import words
  for (genvar d = 0; d < 2 * TILES; d++) begin : g_import
    logic import_clk;

    clock_gate u_import_gate (
      .clk(clk),
      .enable((destination_load[DEST_IMPORT_BASE + d] && !hold) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(import_clk)
    );

    always_ff @(posedge import_clk) begin
      if (!rst_n) begin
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
