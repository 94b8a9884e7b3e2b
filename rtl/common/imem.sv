// One lane's instruction memory, 256 words of 64 bits
module imem (
  input  logic clk,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_sram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
