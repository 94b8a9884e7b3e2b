// Operand crossbar from the bank ports and the bypass to the operand slots
module tile_crossbar
  import husavik_pkg::*;
(
  input  logic [SLOTS-1:0] slot_read,
  input  logic [SLOTS-1:0] slot_bypass,
  input  logic [SLOTS-1:0][BANKS-1:0] slot_bank,
  input  logic [SLOTS-1:0] slot_port,
  input  logic [2*BANKS-1:0][31:0] port_data,
  input  logic [LANES-1:0][31:0] lane_result,
  output logic [SLOTS-1:0][31:0] crossbar_data
);

  localparam int SOURCES = 2 * BANKS + LANES;

  // sources: bank ports, bypass
  logic [SOURCES-1:0][31:0] source;

  assign source = {lane_result, port_data};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [SOURCES-1:0] select;

    // one-hot select
    for (genvar p = 0; p < 2 * BANKS; p++) begin : g_port
      assign select[p] = slot_read[s] & slot_bank[s][p/2] & (slot_port[s] == 1'(p % 2));
    end

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign select[2*BANKS+k] = slot_bypass[s] & (slot_bank[s][2*k] | slot_bank[s][2*k+1]);
    end

    // An import, unused or unknown specifier selects nothing here and reads zero.
    always_comb begin
      crossbar_data[s] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        crossbar_data[s] = crossbar_data[s] | ({32{select[i]}} & source[i]);
      end
    end
  end

endmodule
