// Instruction-level reference model of the cluster, used as the testbench scoreboard
package cluster_model_pkg;

  import husavik_pkg::*;

  typedef logic [63:0] word_t;

  localparam int EAST = 0;
  localparam int WEST = 1;

  // issue cycles from END in F to word 0 of the next pass, less the END word itself
  localparam int DRAIN_CYCLES = 7;

  // words from an import select to the first word that reads the import
  localparam int IMPORT_DISTANCE = 4;

  // memory BIST, in core cycles
  localparam int MBIST_OPERATIONS = 2560;
  localparam int MBIST_BUSY_CYCLES = 2564;
  localparam int MBIST_FAIL_READ_LAG = 1;

  class cluster_model;

    // program and architectural state
    word_t program_words [GLOBAL_LANES][IMEM_DEPTH];
    logic [31:0] bank [TILES][BANKS][ENTRIES];
    bit bank_known [TILES][BANKS][ENTRIES];
    logic [31:0] result_register [GLOBAL_LANES];
    logic [31:0] transfer_register [GLOBAL_LANES];
    logic [31:0] import_register [TILES][2];
    logic [31:0] force_mask [GLOBAL_LANES];
    logic [31:0] force_value [GLOBAL_LANES];
    logic [31:0] accumulator [2];
    bit [1:0] pair_enable;

    // streams in arrival order, and what the cluster must emit
    logic [127:0] vector_queue [$];
    logic [63:0] receive_queue [2][$];
    logic [63:0] transmit_expected [2][$];
    logic [63:0] result_expected [$];

    // run bookkeeping
    int pass_number;
    int passes_done;
    int conflict_cycles;
    int issued [GLOBAL_LANES];
    int words_in_pass;
    string error;

    function new();
      for (int g = 0; g < GLOBAL_LANES; g++)
        for (int a = 0; a < IMEM_DEPTH; a++)
          program_words[g][a] = '0;
      forget_banks();
      reset_core();
    endfunction

    // core reset: everything but the banks and the SRAMs
    function void reset_core();
      for (int g = 0; g < GLOBAL_LANES; g++) begin
        result_register[g] = '0;
        transfer_register[g] = '0;
        force_mask[g] = '0;
        force_value[g] = '0;
      end
      for (int t = 0; t < TILES; t++) begin
        import_register[t][0] = '0;
        import_register[t][1] = '0;
      end
      accumulator[0] = '0;
      accumulator[1] = '0;
      pair_enable = 2'b11;
      vector_queue.delete();
      receive_queue[EAST].delete();
      receive_queue[WEST].delete();
      transmit_expected[EAST].delete();
      transmit_expected[WEST].delete();
      result_expected.delete();
      pass_number = 0;
      passes_done = 0;
      conflict_cycles = 0;
      foreach (issued[g]) issued[g] = 0;
      error = "";
    endfunction

    // a run cut short leaves the banks in a state that the model cannot know
    function void forget_banks();
      for (int t = 0; t < TILES; t++)
        for (int b = 0; b < BANKS; b++)
          for (int e = 0; e < ENTRIES; e++) begin
            bank[t][b][e] = '0;
            bank_known[t][b][e] = 1'b0;
          end
    endfunction

    function void clear_program();
      for (int g = 0; g < GLOBAL_LANES; g++)
        for (int a = 0; a < IMEM_DEPTH; a++)
          program_words[g][a] = '0;
    endfunction

    function void start_run();
      pass_number = 0;
      passes_done = 0;
      conflict_cycles = 0;
      foreach (issued[g]) issued[g] = 0;
    endfunction

    // small utilities

    static function logic [31:0] evaluate(logic [15:0] table_bits, logic [31:0] operand [4]);
      logic [31:0] result;
      for (int i = 0; i < 32; i++)
        result[i] = table_bits[{operand[3][i], operand[2][i], operand[1][i], operand[0][i]}];
      return result;
    endfunction

    // R cycles that the arbiter gives one tile's part of a word
    static function int read_passes(word_t words [LANES]);
      int most = 0;
      for (int b = 0; b < BANKS; b++) begin
        bit [ENTRIES-1:0] wanted = '0;
        int count = 0;
        for (int k = 0; k < LANES; k++)
          for (int j = 0; j < 4; j++) begin
            logic [7:0] spec = words[k][SRC_LO + 8*j +: 8];
            if ((words[k][OP_HI:OP_LO] == OP_EVAL || words[k][OP_HI:OP_LO] == OP_EVAL_FORCE)
                && int'(spec[7:4]) == b) wanted[spec[3:0]] = 1'b1;
          end
        count = $countones(wanted);
        if (count > most) most = count;
      end
      return (most <= 2) ? 1 : (most + 1) / 2;
    endfunction

    // value of an exchange select code; returns 0 for none and reserved codes
    function bit source_value(int code, output logic [31:0] value, inout bit starved);
      value = '0;
      if (code < GLOBAL_LANES) begin
        value = transfer_register[code];
        return 1'b1;
      end
      if (code >= XSEL_LINK_BASE && code < XSEL_LINK_BASE + 4) begin
        int direction = (code - XSEL_LINK_BASE) / 2;
        if (receive_queue[direction].size() == 0) begin
          starved = 1'b1;
          return 1'b1;
        end
        value = receive_queue[direction][0][32*(code % 2) +: 32];
        return 1'b1;
      end
      if (code >= XSEL_VECTOR_BASE && code < XSEL_VECTOR_BASE + 4) begin
        if (vector_queue.size() == 0) begin
          starved = 1'b1;
          return 1'b1;
        end
        value = vector_queue[0][32*(code - XSEL_VECTOR_BASE) +: 32];
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // One pass from address 0 to the dump. Returns 0 and leaves the state as it
    // was when a queue that the pass needs runs dry, since the cluster would
    // hold there until the beat arrives.
    function bit run_pass();
      // state saved for a retry
      logic [31:0] saved_bank [TILES][BANKS][ENTRIES];
      bit saved_known [TILES][BANKS][ENTRIES];
      logic [31:0] saved_result [GLOBAL_LANES];
      logic [31:0] saved_transfer [GLOBAL_LANES];
      logic [31:0] saved_import [TILES][2];
      logic [127:0] saved_vector [$];
      logic [63:0] saved_receive [2][$];
      int saved_transmit [2];
      int saved_results;
      int saved_conflicts;
      int saved_issued [GLOBAL_LANES];
      logic [31:0] saved_accumulator [2];

      // pipeline
      int fetch_address;
      bit fetching;
      int d_address, r_address, x_address, t_address, e_address, o_address;
      logic [31:0] operand_r [GLOBAL_LANES][4];
      logic [31:0] operand_x [GLOBAL_LANES][4];
      logic [31:0] x_output [GLOBAL_LANES];
      bit pair_loaded_o [2];
      logic [31:0] pair_difference_o [2];
      int end_address;
      int cycles;
      bit starved;

      // scratch
      word_t w;
      word_t lane_words [LANES];
      logic [31:0] value;
      logic [7:0] spec;
      logic [63:0] beat;
      int t, b, e, code, owner, most, passes_needed;
      bit bypassed;

      saved_bank = bank;
      saved_known = bank_known;
      saved_result = result_register;
      saved_transfer = transfer_register;
      saved_import = import_register;
      saved_vector = vector_queue;
      saved_receive[0] = receive_queue[0];
      saved_receive[1] = receive_queue[1];
      saved_transmit[0] = transmit_expected[0].size();
      saved_transmit[1] = transmit_expected[1].size();
      saved_results = result_expected.size();
      saved_conflicts = conflict_cycles;
      saved_issued = issued;
      saved_accumulator = accumulator;

      fetch_address = 0;
      fetching = 1'b1;
      d_address = -1;
      r_address = -1;
      x_address = -1;
      t_address = -1;
      e_address = -1;
      o_address = -1;
      end_address = -1;
      pair_loaded_o[0] = 1'b0;
      pair_loaded_o[1] = 1'b0;
      starved = 1'b0;
      cycles = 0;
      words_in_pass = 0;

      while (1) begin
        bit pair_loaded_e [2];
        logic [31:0] pair_difference_e [2];
        bit import_load [TILES][2];
        logic [31:0] import_data [TILES][2];
        bit transmit_push [2];
        logic [63:0] transmit_data [2];
        bit pop_vector, pop_east, pop_west;

        cycles++;
        if (cycles > 100000) begin
          error = "model: a pass did not end within 100000 cycles";
          return 1'b0;
        end

        // X outputs
        for (int g = 0; g < GLOBAL_LANES; g++) begin
          x_output[g] = '0;
          if (x_address >= 0) begin
            w = program_words[g][x_address];
            if (w[OP_HI:OP_LO] == OP_EVAL || w[OP_HI:OP_LO] == OP_EVAL_FORCE) begin
              value = evaluate(w[TT_HI:TT_LO], operand_x[g]);
              if (w[OP_HI:OP_LO] == OP_EVAL_FORCE)
                value = (value & ~force_mask[g]) | (force_value[g] & force_mask[g]);
              x_output[g] = value;
            end
          end
        end

        // R operands from the banks, the bypass and the import words
        for (int g = 0; g < GLOBAL_LANES; g++) begin
          t = g / LANES;
          for (int j = 0; j < 4; j++) begin
            operand_r[g][j] = '0;
            if (r_address >= 0) begin
              spec = program_words[g][r_address][SRC_LO + 8*j +: 8];
              if (int'(spec[7:4]) < BANKS) begin
                b = spec[7:4];
                e = spec[3:0];
                bypassed = 1'b0;
                if (x_address >= 0) begin
                  for (int k = 0; k < LANES; k++) begin
                    w = program_words[t*LANES + k][x_address];
                    if ((w[OP_HI:OP_LO] == OP_EVAL || w[OP_HI:OP_LO] == OP_EVAL_FORCE) && w[WE_BIT]
                        && 2*k + w[DST_HI] == b && w[DST_HI-1:DST_LO] == e) begin
                      operand_r[g][j] = x_output[t*LANES + k];
                      bypassed = 1'b1;
                    end
                  end
                end
                if (!bypassed) begin
                  if (!bank_known[t][b][e] && error == ""
                      && (program_words[g][r_address][OP_HI:OP_LO] == OP_EVAL
                          || program_words[g][r_address][OP_HI:OP_LO] == OP_EVAL_FORCE))
                    $sformat(error, "model: lane %0d reads bank %0d entry %0d of tile %0d at address %0d before any write",
                             g, b, e, t, r_address);
                  operand_r[g][j] = bank[t][b][e];
                end
              end else if (spec == SRC_IMPORT0) begin
                operand_r[g][j] = import_register[t][0];
              end else if (spec == SRC_IMPORT1) begin
                operand_r[g][j] = import_register[t][1];
              end
            end
          end
        end

        // E exchange, reading the transfer registers that T loaded
        foreach (import_load[t, w]) import_load[t][w] = 1'b0;
        transmit_push[0] = 1'b0;
        transmit_push[1] = 1'b0;
        pair_loaded_e[0] = 1'b0;
        pair_loaded_e[1] = 1'b0;
        pop_vector = 1'b0;
        pop_east = 1'b0;
        pop_west = 1'b0;
        if (e_address >= 0) begin
          logic [31:0] dest_value [DESTS];
          bit selected [DESTS];
          for (int g = 0; g < DESTS; g++) begin
            code = program_words[g][e_address][XSEL_HI:XSEL_LO];
            selected[g] = source_value(code, dest_value[g], starved);
          end
          pop_vector = program_words[OWNER_VECTOR_POP][e_address][POP_VECTOR_BIT];
          pop_east = program_words[OWNER_EAST_POP][e_address][POP_LINK_BIT];
          pop_west = program_words[OWNER_WEST_POP][e_address][POP_LINK_BIT];
          if (pop_vector && vector_queue.size() == 0) starved = 1'b1;
          if (pop_east && receive_queue[EAST].size() == 0) starved = 1'b1;
          if (pop_west && receive_queue[WEST].size() == 0) starved = 1'b1;
          if (starved) begin
            bank = saved_bank;
            bank_known = saved_known;
            result_register = saved_result;
            transfer_register = saved_transfer;
            import_register = saved_import;
            vector_queue = saved_vector;
            receive_queue[0] = saved_receive[0];
            receive_queue[1] = saved_receive[1];
            while (transmit_expected[0].size() > saved_transmit[0]) void'(transmit_expected[0].pop_back());
            while (transmit_expected[1].size() > saved_transmit[1]) void'(transmit_expected[1].pop_back());
            while (result_expected.size() > saved_results) void'(result_expected.pop_back());
            conflict_cycles = saved_conflicts;
            issued = saved_issued;
            accumulator = saved_accumulator;
            return 1'b0;
          end
          for (int g = 0; g < 2*TILES; g++)
            if (selected[g]) begin
              import_load[g/2][g%2] = 1'b1;
              import_data[g/2][g%2] = dest_value[g];
            end
          for (int d = 0; d < 2; d++) begin
            owner = DEST_LINK_BASE + 2*d;
            if (selected[owner] || selected[owner + 1]) begin
              transmit_push[d] = 1'b1;
              transmit_data[d] = {selected[owner + 1] ? dest_value[owner + 1] : 32'h0,
                                  selected[owner] ? dest_value[owner] : 32'h0};
            end
          end
          for (int p = 0; p < 2; p++) begin
            owner = DEST_OBSERVE_BASE + 2*p;
            if (selected[owner]) begin
              pair_loaded_e[p] = 1'b1;
              pair_difference_e[p] = dest_value[owner] ^ (selected[owner + 1] ? dest_value[owner + 1] : 32'h0);
            end
          end
        end

        // O accumulation of the pairs loaded in the previous cycle
        if (o_address >= 0)
          for (int p = 0; p < 2; p++)
            if (pair_loaded_o[p] && pair_enable[p]) accumulator[p] |= pair_difference_o[p];

        // end of cycle: T captures the result registers before X loads them,
        // X writes, E loads and pops
        transfer_register = result_register;
        if (x_address >= 0)
          for (int g = 0; g < GLOBAL_LANES; g++) begin
            w = program_words[g][x_address];
            if (w[OP_HI:OP_LO] == OP_EVAL || w[OP_HI:OP_LO] == OP_EVAL_FORCE) begin
              result_register[g] = x_output[g];
              if (w[WE_BIT]) begin
                t = g / LANES;
                b = 2*(g % LANES) + w[DST_HI];
                bank[t][b][w[DST_HI-1:DST_LO]] = x_output[g];
                bank_known[t][b][w[DST_HI-1:DST_LO]] = 1'b1;
              end
            end
          end
        for (int t = 0; t < TILES; t++)
          for (int w = 0; w < 2; w++)
            if (import_load[t][w]) import_register[t][w] = import_data[t][w];
        for (int d = 0; d < 2; d++)
          if (transmit_push[d]) transmit_expected[d].push_back(transmit_data[d]);
        if (pop_vector) void'(vector_queue.pop_front());
        if (pop_east) void'(receive_queue[EAST].pop_front());
        if (pop_west) void'(receive_queue[WEST].pop_front());

        // the dump follows the O stage of the END word
        if (o_address >= 0 && o_address == end_address) begin
          for (int p = 0; p < 2; p++)
            if (pair_enable[p]) begin
              beat = '0;
              beat[31:0] = accumulator[p];
              beat[47:32] = pass_number[15:0];
              beat[48] = p[0];
              result_expected.push_back(beat);
              accumulator[p] = '0;
            end
          pass_number++;
          passes_done++;
          return 1'b1;
        end

        // advance
        o_address = e_address;
        pair_loaded_o = pair_loaded_e;
        pair_difference_o = pair_difference_e;
        e_address = t_address;
        t_address = x_address;
        x_address = r_address;
        operand_x = operand_r;
        r_address = d_address;
        d_address = -1;
        if (fetching) begin

          most = 1;
          d_address = fetch_address;
          words_in_pass++;
          for (int g = 0; g < GLOBAL_LANES; g++)
            if (program_words[g][fetch_address][OP_HI:OP_LO] != OP_NOP) issued[g]++;
          for (int t = 0; t < TILES; t++) begin

            for (int k = 0; k < LANES; k++) lane_words[k] = program_words[t*LANES + k][fetch_address];
            passes_needed = read_passes(lane_words);
            if (passes_needed > most) most = passes_needed;
          end
          conflict_cycles += most - 1;
          if (program_words[0][fetch_address][OP_HI:OP_LO] == OP_END) begin
            fetching = 1'b0;
            end_address = fetch_address;
          end
          fetch_address = (fetch_address + 1) % IMEM_DEPTH;
        end
      end
    endfunction

  endclass

endpackage
