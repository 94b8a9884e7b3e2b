// Observe unit. Each pair's faulty and fault-free words are loaded in E when
// the faulty word's owner selects a source, and their difference is ORed into
// the pair's detect accumulator in O. At the dump both accumulators are
// cleared and each enabled one leaves as a result beat. Clock gates take the
// hold and the pair loads.
module observe
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic test_mode,

  // E stage
  input  logic [3:0][31:0] observe_word,
  input  logic [1:0] pair_load,

  // control
  input  logic [1:0] pair_enable,
  input  logic dump_pending,
  input  logic [15:0] pass_number,

  // beats offered to the result queue, which takes them outside a hold
  output logic [1:0] beat_offer,
  output logic [1:0][48:0] beat
);

  logic [1:0][31:0] faulty_q;
  logic [1:0][31:0] fault_free_q;
  logic [1:0] loaded_q;
  logic [1:0][31:0] accumulator_q;
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(!hold || !rst_n),
    .test_enable(test_mode),
    .gated_clk(stage_clk)
  );

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic pair_clk;

    clock_gate u_pair_gate (
      .clk(clk),
      .enable((pair_load[p] && !hold) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (!rst_n) begin
        faulty_q[p] <= '0;
        fault_free_q[p] <= '0;
      end else begin
        faulty_q[p] <= observe_word[2 * p];
        fault_free_q[p] <= observe_word[2 * p + 1];
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      loaded_q <= '0;
      accumulator_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        loaded_q[p] <= pair_load[p];
        accumulator_q[p] <= (dump_pending ? 32'd0 : accumulator_q[p])
                            | ((loaded_q[p] && pair_enable[p]) ? (faulty_q[p] ^ fault_free_q[p]) : 32'd0);
      end
    end
  end

  // dump beats
  for (genvar p = 0; p < 2; p++) begin : g_beat
    assign beat_offer[p] = dump_pending && pair_enable[p];
    assign beat[p] = {1'(p), pass_number, accumulator_q[p]};
  end

endmodule
