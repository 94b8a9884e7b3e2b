// Program images for the directed and random testbench cases
package program_pkg;

  import husavik_pkg::*;

  typedef logic [63:0] word_t;

  class program_builder;

    word_t words [GLOBAL_LANES][IMEM_DEPTH];
    int end_address;
    int written_at [TILES][BANKS][ENTRIES];
    int vector_pops;
    int receive_pops [2];
    int transmit_pushes [2];
    int vector_tail;
    int receive_tail [2];

    // random body settings
    int eval_percent = 90;
    int force_percent = 0;
    int write_percent = 90;
    int import_read_percent = 15;
    int import_select_percent = 40;
    int observe_percent = 30;
    int max_bank_reads = 2;
    // NOP lanes that name bank entries, which must neither read nor count
    int nop_read_percent = 60;
    // tile words that would need a second pass if a NOP lane counted
    int crowd_percent = 50;
    // reserved source codes, which read zero
    int reserved_percent = 8;
    // link that carries each crowded word's evaluated result, or -1
    int crowd_send = -1;
    // shared by every image of a run, so that later images go on with the sweep
    static int crowded_words = 0;
    int last_crowded [TILES];

    function new();
      clear();
    endfunction

    static function word_t nop_word();
      word_t w = '0;
      w[SRC_LO +: 32] = '1;
      w[XSEL_HI:XSEL_LO] = XSEL_NONE;
      return w;
    endfunction

    static function word_t eval_word(logic [1:0] op, logic [15:0] table_bits, logic [7:0] source [4],
                                     logic [4:0] dst, logic write_enable);
      word_t w = nop_word();
      w[OP_HI:OP_LO] = op;
      w[TT_HI:TT_LO] = table_bits;
      for (int j = 0; j < 4; j++) w[SRC_LO + 8*j +: 8] = source[j];
      w[DST_HI:DST_LO] = dst;
      w[WE_BIT] = write_enable;
      return w;
    endfunction

    function void clear();
      for (int g = 0; g < GLOBAL_LANES; g++)
        for (int a = 0; a < IMEM_DEPTH; a++)
          words[g][a] = nop_word();
      for (int t = 0; t < TILES; t++)
        for (int b = 0; b < BANKS; b++)
          for (int e = 0; e < ENTRIES; e++)
            written_at[t][b][e] = -1;
      end_address = 0;
      foreach (last_crowded[t]) last_crowded[t] = -2;
      vector_pops = 0;
      receive_pops[0] = 0;
      receive_pops[1] = 0;
      transmit_pushes[0] = 0;
      transmit_pushes[1] = 0;
    endfunction

    function void set_select(int lane, int address, int code);
      words[lane][address][XSEL_HI:XSEL_LO] = 6'(code);
    endfunction

    function void pop_vector(int address);
      words[OWNER_VECTOR_POP][address][POP_VECTOR_BIT] = 1'b1;
      vector_pops++;
    endfunction

    function void pop_receive(int direction, int address);
      words[OWNER_EAST_POP + direction][address][POP_LINK_BIT] = 1'b1;
      receive_pops[direction]++;
    endfunction

    function void send(int direction, int address, int code0, int code1);
      set_select(DEST_LINK_BASE + 2*direction, address, code0);
      set_select(DEST_LINK_BASE + 2*direction + 1, address, code1);
      if (code0 < 40 || code1 < 40) transmit_pushes[direction]++;
    endfunction

    function void observe(int pair, int address, int faulty, int fault_free);
      set_select(DEST_OBSERVE_BASE + 2*pair, address, faulty);
      set_select(DEST_OBSERVE_BASE + 2*pair + 1, address, fault_free);
    endfunction

    // Pops of each queue in one pass, and whether a select reads a queue after
    // its last pop, which needs one beat more than the pops.
    function void count_queue_use();
      int last_pop [3];
      int last_select [3];
      foreach (last_pop[q]) begin
        last_pop[q] = -1;
        last_select[q] = -1;
      end
      vector_pops = 0;
      receive_pops[0] = 0;
      receive_pops[1] = 0;
      for (int a = 0; a <= end_address; a++) begin
        if (words[OWNER_VECTOR_POP][a][POP_VECTOR_BIT]) begin
          vector_pops++;
          last_pop[0] = a;
        end
        for (int d = 0; d < 2; d++)
          if (words[OWNER_EAST_POP + d][a][POP_LINK_BIT]) begin
            receive_pops[d]++;
            last_pop[1 + d] = a;
          end
        for (int g = 0; g < DESTS; g++) begin
          int code = words[g][a][XSEL_HI:XSEL_LO];
          if (code >= XSEL_VECTOR_BASE && code < XSEL_VECTOR_BASE + 4) last_select[0] = a;
          if (code >= XSEL_LINK_BASE && code < XSEL_LINK_BASE + 2) last_select[1] = a;
          if (code >= XSEL_LINK_BASE + 2 && code < XSEL_LINK_BASE + 4) last_select[2] = a;
        end
      end
      vector_tail = (last_select[0] > last_pop[0]) ? 1 : 0;
      receive_tail[0] = (last_select[1] > last_pop[1]) ? 1 : 0;
      receive_tail[1] = (last_select[2] > last_pop[2]) ? 1 : 0;
    endfunction

    function void finish(int address);
      words[0][address][OP_HI:OP_LO] = OP_END;
      end_address = address;
      count_queue_use();
    endfunction

    function void place(int lane, int address, word_t w);
      logic [5:0] keep_select = words[lane][address][XSEL_HI:XSEL_LO];
      logic [1:0] keep_pops = words[lane][address][1:0];
      words[lane][address] = w;
      words[lane][address][XSEL_HI:XSEL_LO] = keep_select;
      words[lane][address][1:0] = keep_pops;
      if ((w[OP_HI:OP_LO] == OP_EVAL || w[OP_HI:OP_LO] == OP_EVAL_FORCE) && w[WE_BIT])
        written_at[lane / LANES][2*(lane % LANES) + w[DST_HI]][w[DST_HI-1:DST_LO]] = address;
    endfunction

    // A reserved source code. Half of them are one bit away from an import
    // code, taken in turn so that each slot meets each of them.
    static int reserved_turn = 0;

    static function logic [7:0] reserved_source();
      logic [7:0] near [12] = '{8'hF2, 8'hF4, 8'hF8, 8'hE0, 8'hD0, 8'hB0,
                                8'hF3, 8'hF5, 8'hF9, 8'hE1, 8'hD1, 8'hB1};
      if ($urandom_range(1) == 0) begin
        reserved_turn++;
        return near[reserved_turn % 12];
      end
      if ($urandom_range(3) == 0) return 8'(8'hF2 + $urandom_range(12));
      return 8'(8'hA0 + $urandom_range(8'hEF - 8'hA0));
    endfunction

    // A NOP word whose specifiers name one to four distinct entries of one bank
    static function word_t reading_nop();
      word_t w = nop_word();
      int bank = $urandom_range(BANKS - 1);
      int first = $urandom_range(ENTRIES - 1);
      int count = 1 + $urandom_range(3);
      for (int j = 0; j < count; j++) w[SRC_LO + 8*j +: 8] = 8'(16*bank + ((first + 5*j) % ENTRIES));
      for (int j = count; j < 4; j++) w[SRC_LO + 8*j +: 8] = ($urandom_range(1) == 0) ? SRC_UNUSED : reserved_source();
      return w;
    endfunction

    // an entry written before this address, preferring the most recent writes
    function logic [7:0] pick_source(int tile, int address, ref int bank_reads [BANKS][ENTRIES], ref int bank_count [BANKS],
                                     input int bank_limit);
      int candidates [$];
      int recent [$];
      if ($urandom_range(99) < reserved_percent) return reserved_source();
      for (int b = 0; b < BANKS; b++)
        for (int e = 0; e < ENTRIES; e++)
          if (written_at[tile][b][e] >= 0 && written_at[tile][b][e] < address) begin
            if (bank_reads[b][e] == 0 && bank_count[b] >= bank_limit) continue;
            candidates.push_back(16*b + e);
            if (written_at[tile][b][e] >= address - 2) recent.push_back(16*b + e);
          end
      if (candidates.size() == 0 || $urandom_range(99) < import_read_percent)
        return (candidates.size() == 0 && $urandom_range(3) == 0) ? SRC_UNUSED : (SRC_IMPORT0 + 8'($urandom_range(1)));
      begin
        int spec;
        spec = (recent.size() > 0 && $urandom_range(1) == 0) ? recent[$urandom_range(recent.size() - 1)]
                                                             : candidates[$urandom_range(candidates.size() - 1)];
        if (bank_reads[spec / 16][spec % 16] == 0) bank_count[spec / 16]++;
        bank_reads[spec / 16][spec % 16]++;
        return 8'(spec);
      end
    endfunction

    // random evaluations over a range of addresses, with imports and observe loads
    function void random_body(int first, int last);
      for (int a = first; a <= last; a++) begin
        for (int t = 0; t < TILES; t++) begin
          int bank_reads [BANKS][ENTRIES];
          int bank_count [BANKS];
          // In a crowded word one lane evaluates and reads exactly two
          // distinct entries of one bank, and each of the other lanes is a
          // NOP that names four more entries of that bank, so the word needs
          // a second pass only if a NOP lane counts. The word before has
          // every lane evaluate on two further entries of the bank, which
          // the NOP lanes' fields in D then keep. These rank below the two
          // that are read, so if they counted they would push a read out of
          // the only pass. Over 16 rounds of the
          // banks every slot names every entry of every bank in both ways,
          // with the evaluating lane moved to the other end for a second set.
          int crowd_round = crowded_words / BANKS;
          int crowd_bank = crowded_words % BANKS;
          int crowd_first = crowd_round % ENTRIES;
          int crowd_eval = ((crowded_words / (BANKS*ENTRIES)) % 2 == 0) ? LANES - 1 : 0;
          bit crowded = 1'b0;
          foreach (bank_reads[b, e]) bank_reads[b][e] = 0;
          foreach (bank_count[b]) bank_count[b] = 0;
          if ($urandom_range(99) < crowd_percent && !(a == end_address && end_address != 0)) begin
            int pair [2];
            int kept [2];
            kept[0] = crowd_first;
            kept[1] = (crowd_first + 1) % ENTRIES;
            pair[0] = (crowd_first + 2) % ENTRIES;
            pair[1] = (crowd_first + 3) % ENTRIES;
            crowded = a - 1 >= first && last_crowded[t] != a - 1;
            for (int i = 0; i < 2; i++)
              crowded &= written_at[t][crowd_bank][pair[i]] >= 0 && written_at[t][crowd_bank][pair[i]] < a - 1
                       && written_at[t][crowd_bank][kept[i]] >= 0 && written_at[t][crowd_bank][kept[i]] < a - 1;
            if (crowded) begin
              logic [7:0] source [4];
              // the word before, whose destinations stay as they were
              for (int k = 0; k < LANES; k++) begin
                word_t earlier = words[t*LANES + k][a - 1];
                bit evaluates = earlier[OP_HI:OP_LO] == OP_EVAL || earlier[OP_HI:OP_LO] == OP_EVAL_FORCE;
                for (int j = 0; j < 4; j++) source[j] = 8'(16*crowd_bank + kept[(j + k) % 2]);
                place(t*LANES + k, a - 1, eval_word(evaluates ? earlier[OP_HI:OP_LO] : OP_EVAL, 16'($urandom), source,
                                                    earlier[DST_HI:DST_LO], evaluates && earlier[WE_BIT]));
              end
              bank_reads[crowd_bank][pair[0]] = 1;
              bank_reads[crowd_bank][pair[1]] = 1;
              bank_count[crowd_bank] = 2;
              for (int j = 0; j < 4; j++) source[j] = pick_source(t, a, bank_reads, bank_count, 2);
              source[0] = 8'(16*crowd_bank + pair[0]);
              source[3] = 8'(16*crowd_bank + pair[1]);
              place(t*LANES + crowd_eval, a, eval_word(OP_EVAL, 16'($urandom), source, 5'(a % 32),
                                                       ($urandom_range(99) < write_percent)));
              if (crowd_send >= 0) send(crowd_send, a, t*LANES + crowd_eval, XSEL_NONE);
              for (int k = 0; k < LANES; k++) begin
                word_t w = nop_word();
                if (k == crowd_eval) continue;
                for (int j = 0; j < 4; j++)
                  w[SRC_LO + 8*j +: 8] = 8'(16*crowd_bank + ((crowd_first + 4 + ((4*j + k) % (ENTRIES - 4))) % ENTRIES));
                place(t*LANES + k, a, w);
              end
              crowded_words++;
              last_crowded[t] = a;
            end
          end
          for (int k = 0; k < LANES && !crowded; k++) begin
            int lane = t*LANES + k;
            if (lane == 0 && a == end_address && end_address != 0) continue;
            if ($urandom_range(99) < eval_percent) begin
              logic [7:0] source [4];
              logic [1:0] op = ($urandom_range(99) < force_percent) ? OP_EVAL_FORCE : OP_EVAL;
              for (int j = 0; j < 4; j++) source[j] = pick_source(t, a, bank_reads, bank_count, max_bank_reads);
              place(lane, a, eval_word(op, 16'($urandom), source, 5'(a % 32),
                                       ($urandom_range(99) < write_percent)));
            end else if ($urandom_range(99) < nop_read_percent) begin
              place(lane, a, reading_nop());
            end
          end
        end
        for (int g = 0; g < 2*TILES; g++)
          if ($urandom_range(99) < import_select_percent) set_select(g, a, $urandom_range(GLOBAL_LANES - 1));
        if ($urandom_range(99) < observe_percent)
          for (int p = 0; p < 2; p++)
            observe(p, a, $urandom_range(GLOBAL_LANES - 1), ($urandom_range(3) == 0) ? XSEL_NONE : $urandom_range(GLOBAL_LANES - 1));
      end
    endfunction

    // every lane writes every one of its entries once, from the import words
    function void fill_entries(int first);
      for (int step = 0; step < 2*ENTRIES; step++)
        for (int g = 0; g < GLOBAL_LANES; g++) begin
          logic [7:0] source [4];
          source[0] = SRC_IMPORT0;
          source[1] = SRC_IMPORT1;
          source[2] = SRC_UNUSED;
          source[3] = SRC_UNUSED;
          place(g, first + step, eval_word(OP_EVAL, 16'($urandom), source, 5'(step), 1'b1));
        end
    endfunction

    // One tile reads 2*passes distinct entries of one bank, so the word needs that
    // many R cycles. The word before writes one of them, so the conflicting word
    // takes it from the bypass while the writer waits in X, and that writer's
    // result leaves on the east link and through an import word.
    function void conflict(int address, int tile, int bank, int passes);
      int distinct = (2*passes > ENTRIES) ? ENTRIES : 2*passes;
      int writer = tile*LANES + bank / 2;
      logic [7:0] source [4];
      source[0] = SRC_IMPORT0;
      source[1] = 8'(16*bank + ((address - 1) % 16));
      source[2] = SRC_UNUSED;
      source[3] = SRC_IMPORT1;
      place(writer, address - 1, eval_word(OP_EVAL, 16'($urandom), source, 5'(16*(bank % 2) + ((address - 1) % 16)), 1'b1));
      send(0, address - 1, writer, XSEL_NONE);
      set_select(2*((tile + 1) % TILES), address - 1, writer);
      for (int k = 0; k < LANES; k++) begin
        for (int j = 0; j < 4; j++) source[j] = 8'(16*bank + (((address - 1) + ((4*k + j) % distinct)) % ENTRIES));
        place(tile*LANES + k, address, eval_word(OP_EVAL, 16'($urandom), source, 5'(address % 32), 1'b1));
      end
      send(1, address, tile*LANES + $urandom_range(LANES - 1), tile*LANES + $urandom_range(LANES - 1));
    endfunction

    // Three tiles conflict in three words back to back, each word with a
    // different pass count per tile. Every conflicting lane writes its result,
    // the word after the group XORs each lane's three results, and the links
    // carry all fifteen while those lanes wait on NOP words. Seven words.
    function void conflict_group(int address, int tiles [3], int passes [3][3]);
      logic [7:0] source [4];
      int lanes [$];
      for (int w = 0; w < 3; w++)
        for (int i = 0; i < 3; i++) begin
          int distinct = 2*passes[w][i];
          int bank = $urandom_range(BANKS - 1);
          for (int k = 0; k < LANES; k++) begin
            for (int j = 0; j < 4; j++) source[j] = 8'(16*bank + ((address + w + ((4*k + j) % distinct)) % ENTRIES));
            place(tiles[i]*LANES + k, address + w,
                  eval_word(OP_EVAL, 16'($urandom), source, (w == 2) ? 5'd15 : 5'(16 + 13 + w), 1'b1));
          end
        end
      for (int i = 0; i < 3; i++)
        for (int k = 0; k < LANES; k++) begin
          source = '{8'(16*(2*k + 1) + 13), 8'(16*(2*k + 1) + 14), 8'(16*(2*k) + 15), SRC_UNUSED};
          place(tiles[i]*LANES + k, address + 3, eval_word(OP_EVAL, 16'h6996, source, 5'd0, 1'b0));
          for (int a = address + 4; a < address + 7; a++) place(tiles[i]*LANES + k, a, nop_word());
          lanes.push_back(tiles[i]*LANES + k);
        end
      lanes.push_back(XSEL_NONE);
      for (int q = 0; q < 4; q++) begin
        send(0, address + 3 + q, lanes[4*q], lanes[4*q + 1]);
        send(1, address + 3 + q, lanes[4*q + 2], lanes[4*q + 3]);
      end
    endfunction

  endclass

endpackage
