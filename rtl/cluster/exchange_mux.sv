// One exchange destination, an AND-OR of all sources under a one-hot select
module exchange_mux
  import husavik_pkg::*;
(
  input  logic [GLOBAL_LANES+7:0][31:0] sources,
  input  logic [GLOBAL_LANES+7:0] select,
  output logic [31:0] word
);

  always_comb begin
    word = '0;
    for (int s = 0; s < GLOBAL_LANES + 8; s++) begin
      word = word | (sources[s] & {32{select[s]}});
    end
  end

endmodule
