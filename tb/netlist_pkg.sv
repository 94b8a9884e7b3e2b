// Direct evaluation of the throughput workload's netlist
package netlist_pkg;

  localparam int MAX_NODES = 8192;
  localparam int MAX_OBSERVED = 256;

  class netlist_reference;
    int inputs;
    int gates;
    int observed [2];
    int end_address;
    logic [15:0] table_bits [MAX_NODES];
    int fanin [MAX_NODES][4];
    int faulty_node [2][MAX_OBSERVED];
    int free_node [2][MAX_OBSERVED];
    logic [31:0] value [MAX_NODES];

    // rows as read from the file: a header, one row per gate, one per observed pair load
    function void load(logic [79:0] rows [], int row_count);
      int row = 1;
      inputs = rows[0][79:64];
      gates = rows[0][63:48];
      observed[0] = rows[0][47:32];
      observed[1] = rows[0][31:16];
      end_address = rows[0][15:0];
      for (int g = 0; g < gates; g++) begin
        table_bits[inputs + g] = rows[row][79:64];
        for (int j = 0; j < 4; j++) fanin[inputs + g][j] = (rows[row][16*j +: 16] == 16'hFFFF) ? -1 : int'(rows[row][16*j +: 16]);
        row++;
      end
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < observed[p]; i++) begin
          faulty_node[p][i] = rows[row][15:0];
          free_node[p][i] = (rows[row][31:16] == 16'hFFFF) ? -1 : int'(rows[row][31:16]);
          row++;
        end
    endfunction

    // detect masks of one pass for the primary input words given
    function void evaluate(logic [31:0] primary [], output logic [31:0] detect [2]);
      for (int j = 0; j < inputs; j++) value[j] = primary[j];
      for (int n = inputs; n < inputs + gates; n++) begin
        logic [31:0] operand [4];
        logic [31:0] result = '0;
        for (int j = 0; j < 4; j++) operand[j] = (fanin[n][j] < 0) ? 32'h0 : value[fanin[n][j]];
        for (int row = 0; row < 16; row++)
          if (table_bits[n][row]) begin
            logic [31:0] term = '1;
            for (int j = 0; j < 4; j++) term &= row[j] ? operand[j] : ~operand[j];
            result |= term;
          end
        value[n] = result;
      end
      for (int p = 0; p < 2; p++) begin
        detect[p] = '0;
        for (int i = 0; i < observed[p]; i++)
          detect[p] |= value[faulty_node[p][i]] ^ ((free_node[p][i] < 0) ? 32'h0 : value[free_node[p][i]]);
      end
    endfunction
  endclass

endpackage
