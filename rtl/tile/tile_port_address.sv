// Bank port addresses of the current pass against each slot's bank and entry
module tile_port_address
  import husavik_pkg::*;
(
  input  logic [SLOTS-1:0] slot_read,
  input  logic [SLOTS-1:0][BANKS-1:0] slot_bank,
  input  logic [SLOTS-1:0][3:0] slot_entry,
  input  logic [2*BANKS-1:0][3:0] port_address,
  input  logic [2*BANKS-1:0] port_valid,
  output logic [SLOTS-1:0] slot_now,
  output logic [SLOTS-1:0] slot_port
);

  // Every entry is read once per word, so at most one port matches a slot.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [1:0] match;
      match = '0;
      for (int p = 0; p < 2*BANKS; p++) begin
        match[p%2] = match[p%2] | (slot_bank[s][p/2] & port_valid[p] & (port_address[p] == slot_entry[s]));
      end
      slot_now[s] = slot_read[s] & (match[0] | match[1]);
      slot_port[s] = match[1];
    end
  end

endmodule
