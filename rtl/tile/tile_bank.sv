// One register bank of 16 entries, two read ports and one write port
module tile_bank
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic write_enable,
  input  logic [3:0] write_entry,
  input  logic [31:0] write_data,
  input  logic [1:0][ENTRIES-1:0] read_select,
  output logic [1:0][31:0] read_data
);

  // The write enable comes from X's flops alone. A word held in X writes the
  // same value in every held cycle, so the late hold never reaches these gates.
  logic bank_clk;

  clock_gate u_bank_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_mode),
    .gated_clk(bank_clk)
  );

  // entries, each behind its own clock gate
  logic [ENTRIES-1:0][31:0] entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic [31:0] stored;

    clock_gate u_entry_gate (
      .clk(bank_clk),
      .enable(write_entry == 4'(e)),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  // read ports, one-hot selects from flops
  always_comb begin
    read_data = '0;
    for (int q = 0; q < 2; q++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        read_data[q] = read_data[q] | ({32{read_select[q][e]}} & entry[e]);
      end
    end
  end

endmodule
