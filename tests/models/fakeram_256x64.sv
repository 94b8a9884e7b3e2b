// Instruction SRAM model: read data the cycle after the read, writes replace, output held while idle
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [0:255];
  int lane;

  initial begin
    lane = sram_fault_pkg::lane_from_path($sformatf("%m"));
    sram_fault_pkg::register_instance(lane);
  end

  // a stuck cell shows on every read of its word, so it sits on the read path
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= sram_fault_pkg::apply(lane, addr_in, mem[addr_in]);
    end
  end

endmodule
