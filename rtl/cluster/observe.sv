// Observe unit. Each pair's faulty and fault-free words are loaded in E when
// the faulty word's owner selects a source, and their difference is ORed into
// the pair's detect accumulator in O. At the dump both accumulators are
// cleared and each enabled one leaves as a result beat.
module observe
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,

  // E stage
  input  logic [3:0][31:0] observe_word,
  input  logic [1:0] pair_load,

  // control
  input  logic [1:0] pair_enable,
  input  logic dump_pending,
  input  logic [15:0] pass_number,

  // beats to the result queue
  output logic [1:0] beat_push,
  output logic [1:0][48:0] beat
);

  logic [1:0][31:0] faulty_q;
  logic [1:0][31:0] fault_free_q;
  logic [1:0] loaded_q;
  logic [1:0][31:0] accumulator_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      faulty_q <= '0;
      fault_free_q <= '0;
      loaded_q <= '0;
      accumulator_q <= '0;
    end else if (!hold) begin
      for (int p = 0; p < 2; p++) begin
        loaded_q[p] <= pair_load[p];
        if (pair_load[p]) begin
          faulty_q[p] <= observe_word[2 * p];
          fault_free_q[p] <= observe_word[2 * p + 1];
        end
        accumulator_q[p] <= (dump_pending ? 32'd0 : accumulator_q[p])
                            | ((loaded_q[p] && pair_enable[p]) ? (faulty_q[p] ^ fault_free_q[p]) : 32'd0);
      end
    end
  end

  // dump beats
  for (genvar p = 0; p < 2; p++) begin : g_beat
    assign beat_push[p] = dump_pending && !hold && pair_enable[p];
    assign beat[p] = {1'(p), pass_number, accumulator_q[p]};
  end

endmodule
