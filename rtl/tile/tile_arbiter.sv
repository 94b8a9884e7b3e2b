// Bank-conflict arbiter and the R-stage instruction register. The distinct
// entries that a word reads from one bank are ranked in slot order, and the
// entry of rank r is read in pass r/2 on port r%2. In F we only tell whether
// each first read of an entry has rank 0, 1 or more, which fixes pass 0. In
// each later pass R picks the next two waiting entries per bank, and a repeated
// read follows the first read of its entry. The bank port selects of the
// coming pass are registered here, so the bank read muxes start from flops.
module tile_arbiter
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic issue_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic advance,
  // The exchange select and pop fields travel in the cluster's own copy of the word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [64*LANES-1:0] instr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic instr_valid,
  output logic [LANES-1:0] read_eval,
  output logic [LANES-1:0] read_force,
  output logic [LANES-1:0] read_write,
  output logic [LANES-1:0][15:0] read_table,
  output logic [LANES-1:0][4:0] read_dst,
  output logic [SLOTS-1:0] slot_read,
  output logic [SLOTS-1:0] slot_bypass,
  output logic [SLOTS-1:0] slot_import,
  output logic [SLOTS-1:0][BANKS-1:0] slot_bank,
  output logic [SLOTS-1:0][3:0] slot_entry,
  output logic [SLOTS-1:0] slot_now,
  output logic [SLOTS-1:0] slot_port,
  output logic [2*BANKS-1:0][ENTRIES-1:0] port_select,
  output logic hold_req
);

  localparam int TREE = 1 << $clog2(SLOTS);

  // Flags whether at least one and at least two bits are set, by a tree of pairs.
  function automatic logic [1:0] count_to_two(input logic [SLOTS-1:0] bits);
    logic [TREE-1:0] one;
    logic [TREE-1:0] two;
    one = TREE'(bits);
    two = '0;
    for (int width = TREE; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        two[i] = two[2*i] | two[2*i+1] | (one[2*i] & one[2*i+1]);
        one[i] = one[2*i] | one[2*i+1];
      end
    end
    return {two[0], one[0]};
  endfunction

  // Flags whether at least three of the entry bits are set. Groups of four
  // give one, two and three set bits each, and the groups combine in one
  // level, so the threshold is about four gates deep.
  function automatic logic at_least_three(input logic [ENTRIES-1:0] bits);
    localparam int GROUPS = ENTRIES / 4;
    logic [GROUPS-1:0] one;
    logic [GROUPS-1:0] two;
    logic [GROUPS-1:0] three;
    logic found;
    for (int g = 0; g < GROUPS; g++) begin
      logic [3:0] group;
      group = bits[4*g +: 4];
      one[g] = |group;
      two[g] = (group[0] & group[1]) | (group[0] & group[2]) | (group[0] & group[3])
             | (group[1] & group[2]) | (group[1] & group[3]) | (group[2] & group[3]);
      three[g] = (group[0] & group[1] & group[2]) | (group[0] & group[1] & group[3])
               | (group[0] & group[2] & group[3]) | (group[1] & group[2] & group[3]);
    end
    found = |three;
    for (int g = 0; g < GROUPS; g++) begin
      for (int h = 0; h < GROUPS; h++) begin
        if (h != g) begin
          found = found | (two[g] & one[h]);
        end
        for (int i = h + 1; i < GROUPS; i++) begin
          if (g < h) begin
            found = found | (one[g] & one[h] & one[i]);
          end
        end
      end
    end
    return found;
  endfunction

  // word fields in F
  logic [LANES-1:0][1:0] fetch_op;
  logic [LANES-1:0] fetch_eval;
  logic [LANES-1:0] fetch_force;
  logic [LANES-1:0] fetch_write;
  logic [SLOTS-1:0][7:0] specifier;

  for (genvar k = 0; k < LANES; k++) begin : g_fetch_lane
    assign fetch_op[k] = instr[64*k+OP_LO +: 2];
    assign fetch_eval[k] = instr_valid & ((fetch_op[k] == OP_EVAL) | (fetch_op[k] == OP_EVAL_FORCE));
    assign fetch_force[k] = instr_valid & (fetch_op[k] == OP_EVAL_FORCE);
    assign fetch_write[k] = fetch_eval[k] & instr[64*k+WE_BIT];
  end

  // One decoder per specifier half. Everything below compares the one-hot
  // forms, so each specifier bit drives a single small decoder instead of a
  // compare in every slot pair and every entry of its bank.
  logic [SLOTS-1:0][15:0] high_hot;
  logic [SLOTS-1:0][ENTRIES-1:0] entry_hot;
  logic [SLOTS-1:0][BANKS-1:0] fetch_bank;
  logic [SLOTS-1:0][BANKS-1:0] bank_hot;
  logic [SLOTS-1:0][3:0] fetch_entry;
  logic [SLOTS-1:0] reads_bank;
  logic [SLOTS-1:0] reads_import;

  for (genvar s = 0; s < SLOTS; s++) begin : g_fetch_slot
    assign specifier[s] = instr[64*(s/4)+SRC_LO+8*(s%4) +: 8];
    assign high_hot[s] = 16'(1) << specifier[s][7:4];
    assign entry_hot[s] = ENTRIES'(1) << specifier[s][3:0];
    assign fetch_bank[s] = high_hot[s][BANKS-1:0];
    assign fetch_entry[s] = specifier[s][3:0];
    assign bank_hot[s] = fetch_bank[s] & {BANKS{fetch_eval[s/4]}};
    assign reads_bank[s] = |bank_hot[s];
    assign reads_import[s] = fetch_eval[s/4] & high_hot[s][SRC_IMPORT0[7:4]]
                           & (entry_hot[s][SRC_IMPORT0[3:0]] | entry_hot[s][SRC_IMPORT1[3:0]]);
  end

  // pairwise compares of bank reads, earlier slot t against slot s
  logic [SLOTS-1:0][SLOTS-1:0] same_bank;
  logic [SLOTS-1:0][SLOTS-1:0] same_entry;
  logic [SLOTS-1:0][SLOTS-1:0] other_entry;

  always_comb begin
    same_bank = '0;
    same_entry = '0;
    other_entry = '0;
    for (int s = 1; s < SLOTS; s++) begin
      for (int t = 0; t < s; t++) begin
        same_bank[t][s] = |(bank_hot[t] & bank_hot[s]);
        same_entry[t][s] = same_bank[t][s] & |(entry_hot[t] & entry_hot[s]);
        other_entry[t][s] = same_bank[t][s] & ~|(entry_hot[t] & entry_hot[s]);
      end
    end
  end

  // first reads, and the first read that a repeated read follows
  logic [SLOTS-1:0] first_read;
  logic [SLOTS-1:0][SLOTS-1:0] repeats;

  always_comb begin
    repeats = '0;
    for (int s = 0; s < SLOTS; s++) begin
      first_read[s] = reads_bank[s];
      for (int t = 0; t < s; t++) begin
        first_read[s] = first_read[s] & ~same_entry[t][s];
      end
    end
    for (int s = 1; s < SLOTS; s++) begin
      for (int t = 0; t < s; t++) begin
        repeats[t][s] = first_read[t] & same_entry[t][s];
      end
    end
  end

  // A slot leads its bank when no earlier slot reads the bank, and has rank
  // one or more when an earlier slot of its bank names another entry. Among
  // the slots of one bank, the first with rank one or more is the first read
  // of rank exactly one, because every slot before it names the leading
  // entry. Every later first read of the bank has rank two or more.
  logic [SLOTS-1:0] leads;
  logic [SLOTS-1:0] rank_one;
  logic [SLOTS-1:0] follows_rank_one;
  logic [SLOTS-1:0] rank_two;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      leads[s] = reads_bank[s];
      rank_one[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        leads[s] = leads[s] & ~same_bank[t][s];
        rank_one[s] = rank_one[s] | other_entry[t][s];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      follows_rank_one[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        follows_rank_one[s] = follows_rank_one[s] | (rank_one[t] & same_bank[t][s]);
      end
      rank_two[s] = rank_one[s] & follows_rank_one[s];
    end
  end

  // bypass from the word now in R, which will be in X
  logic [BANKS-1:0] bypass_bank;
  logic [LANES-1:0][ENTRIES-1:0] bypass_entry;
  logic [SLOTS-1:0] takes_bypass;

  for (genvar b = 0; b < BANKS; b++) begin : g_bypass_bank
    assign bypass_bank[b] = read_write[b/2] & (read_dst[b/2][4] == 1'(b % 2));
  end

  for (genvar k = 0; k < LANES; k++) begin : g_bypass_entry
    assign bypass_entry[k] = ENTRIES'(1) << read_dst[k][3:0];
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      takes_bypass[s] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        takes_bypass[s] = takes_bypass[s]
                        | (bank_hot[s][b] & bypass_bank[b] & |(entry_hot[s] & bypass_entry[b/2]));
      end
    end
  end

  // Three distinct entries in one bank need a second pass. The present bits
  // give this without the ranking, which keeps hold_req shallow.
  logic [BANKS-1:0][ENTRIES-1:0] present;
  logic [BANKS-1:0] crowded;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        present[b][e] = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          present[b][e] = present[b][e] | (bank_hot[s][b] & entry_hot[s][e]);
        end
      end
      crowded[b] = at_least_three(present[b]);
    end
  end

  // R control, loaded in every issue cycle
  logic [SLOTS-1:0] slot_first;
  logic [SLOTS-1:0][SLOTS-1:0] read_repeats;

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      read_eval <= '0;
      read_force <= '0;
      read_write <= '0;
      slot_read <= '0;
      slot_bypass <= '0;
      slot_import <= '0;
      slot_first <= '0;
    end else begin
      read_eval <= fetch_eval;
      read_force <= fetch_force;
      read_write <= fetch_write;
      slot_read <= reads_bank & ~takes_bypass;
      slot_bypass <= reads_bank & takes_bypass;
      slot_import <= reads_import;
      slot_first <= first_read;
    end
  end

  always_ff @(posedge issue_clk) begin
    read_repeats <= repeats;
  end

  // R word, loaded only for evaluating lanes
  for (genvar k = 0; k < LANES; k++) begin : g_word
    logic word_clk;
    logic [15:0] word_table;
    logic [4:0] word_dst;
    logic [3:0][BANKS-1:0] word_bank;
    logic [3:0][3:0] word_entry;

    clock_gate u_word_gate (
      .clk(clk),
      .enable(advance & fetch_eval[k]),
      .test_enable(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_table <= instr[64*k+TT_LO +: 16];
      word_dst <= instr[64*k+DST_LO +: 5];
      for (int j = 0; j < 4; j++) begin
        word_bank[j] <= fetch_bank[4*k+j];
        word_entry[j] <= fetch_entry[4*k+j];
      end
    end

    assign read_table[k] = word_table;
    assign read_dst[k] = word_dst;
    assign slot_bank[4*k +: 4] = word_bank;
    assign slot_entry[4*k +: 4] = word_entry;
  end

  // next pass among the first reads still waiting
  logic [SLOTS-1:0] entry_now;
  logic [SLOTS-1:0] entry_port;
  logic [SLOTS-1:0] later;
  logic [SLOTS-1:0] next_port;
  logic [SLOTS-1:0] next_later;
  logic [SLOTS-1:0] next_now;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [SLOTS-1:0] ahead;
      logic [1:0] count;
      ahead = '0;
      for (int t = 0; t < s; t++) begin
        ahead[t] = later[t] & slot_first[s] & |(slot_bank[t] & slot_bank[s]);
      end
      count = count_to_two(ahead);
      next_port[s] = count[0];
      next_later[s] = later[s] & count[1];
    end
  end

  assign next_now = slot_read & later & ~next_later;

  // port addresses of pass 0 from F and of the next pass from R
  logic [SLOTS-1:0] first_port_zero;
  logic [SLOTS-1:0] first_port_one;
  logic [SLOTS-1:0] next_port_zero;
  logic [SLOTS-1:0] next_port_one;
  logic [SLOTS-1:0][ENTRIES-1:0] next_entry;
  logic [2*BANKS-1:0][ENTRIES-1:0] first_select;
  logic [2*BANKS-1:0][ENTRIES-1:0] next_select;

  assign first_port_zero = leads & ~takes_bypass;
  assign first_port_one = rank_one & ~follows_rank_one & ~takes_bypass;
  assign next_port_zero = next_now & ~next_port;
  assign next_port_one = next_now & next_port;

  for (genvar s = 0; s < SLOTS; s++) begin : g_next_entry
    assign next_entry[s] = ENTRIES'(1) << slot_entry[s];
  end

  tile_port_address u_first_address (
    .port_zero(first_port_zero),
    .port_one(first_port_one),
    .slot_bank(bank_hot),
    .slot_entry(entry_hot),
    .port_select(first_select)
  );

  tile_port_address u_next_address (
    .port_zero(next_port_zero),
    .port_one(next_port_one),
    .slot_bank(slot_bank),
    .slot_entry(next_entry),
    .port_select(next_select)
  );

  // Pass state of the first reads. It loads in an issue cycle and in every
  // pass before the last, also during the hold. The cluster raises hold
  // whenever hold_req is high, so hold_req alone tells a new pass from a new
  // word, and the late hold only reaches the clock gate.
  logic pass_clk;

  clock_gate u_pass_gate (
    .clk(clk),
    .enable(advance | hold_req | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      entry_now <= '0;
      later <= '0;
      entry_port <= '0;
      hold_req <= 1'b0;
    end else if (hold_req) begin
      entry_now <= next_now;
      later <= next_later;
      entry_port <= next_port;
      hold_req <= |next_later;
    end else begin
      entry_now <= first_read & ~takes_bypass & ~rank_two;
      later <= first_read & rank_two;
      entry_port <= first_read & rank_one;
      hold_req <= |crowded;
    end
  end

  always_ff @(posedge pass_clk) begin
    port_select <= hold_req ? next_select : first_select;
  end

  // repeated reads take the pass and port of their first read
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_now[s] = entry_now[s];
      slot_port[s] = entry_port[s];
      for (int t = 0; t < s; t++) begin
        slot_now[s] = slot_now[s] | (read_repeats[t][s] & entry_now[t]);
        slot_port[s] = slot_port[s] | (read_repeats[t][s] & entry_port[t]);
      end
    end
  end

endmodule
