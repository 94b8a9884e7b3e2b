// Bank port addresses of one pass, from the slots that drive each port
module tile_port_address
  import husavik_pkg::*;
(
  input  logic [SLOTS-1:0] port_zero,
  input  logic [SLOTS-1:0] port_one,
  input  logic [SLOTS-1:0][BANKS-1:0] slot_bank,
  input  logic [SLOTS-1:0][3:0] slot_entry,
  output logic [2*BANKS-1:0][3:0] port_address
);

  // Only the first read of an entry drives a port, so at most one slot matches
  // and an OR gives the address. An idle port reads entry 0.
  always_comb begin
    for (int p = 0; p < 2*BANKS; p++) begin
      port_address[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (((p % 2 == 0) ? port_zero[s] : port_one[s]) & slot_bank[s][p/2]) begin
          port_address[p] = port_address[p] | slot_entry[s];
        end
      end
    end
  end

endmodule
