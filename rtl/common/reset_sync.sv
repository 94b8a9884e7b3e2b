// Reset synchronizer. Assertion and release both pass through two flops,
// then a third flop gives the internal reset. port_enable falls one cycle
// before the internal reset clears the state behind a port, and rises with
// its release. In test mode both outputs follow the pin.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic port_enable
);

  logic meta_q;
  logic sync_q;
  logic reset_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
    reset_q <= sync_q;
  end

  assign rst_n_out = test_mode ? rst_n_in : reset_q;
  assign port_enable = test_mode ? rst_n_in : (sync_q & reset_q);

endmodule
