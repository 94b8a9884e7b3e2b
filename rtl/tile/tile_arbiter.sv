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
  output logic early_pass,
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

  // Flags whether at least three of the entry bits are set, by a tree of pairs.
  function automatic logic at_least_three(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] one;
    logic [ENTRIES-1:0] two;
    logic [ENTRIES-1:0] three;
    one = bits;
    two = '0;
    three = '0;
    for (int width = ENTRIES; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        three[i] = three[2*i] | three[2*i+1] | (two[2*i] & one[2*i+1]) | (one[2*i] & two[2*i+1]);
        two[i] = two[2*i] | two[2*i+1] | (one[2*i] & one[2*i+1]);
        one[i] = one[2*i] | one[2*i+1];
      end
    end
    return three[0];
  endfunction

  // word fields in F
  logic [LANES-1:0][1:0] fetch_op;
  logic [LANES-1:0] fetch_eval;
  logic [LANES-1:0] fetch_force;
  logic [LANES-1:0] fetch_write;
  logic [SLOTS-1:0][7:0] specifier;
  logic [SLOTS-1:0][BANKS-1:0] fetch_bank;
  logic [SLOTS-1:0][3:0] fetch_entry;
  logic [SLOTS-1:0] reads_bank;
  logic [SLOTS-1:0] reads_import;

  for (genvar k = 0; k < LANES; k++) begin : g_fetch_lane
    assign fetch_op[k] = instr[64*k+OP_LO +: 2];
    assign fetch_eval[k] = instr_valid & ((fetch_op[k] == OP_EVAL) | (fetch_op[k] == OP_EVAL_FORCE));
    assign fetch_force[k] = instr_valid & (fetch_op[k] == OP_EVAL_FORCE);
    assign fetch_write[k] = fetch_eval[k] & instr[64*k+WE_BIT];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_fetch_slot
    assign specifier[s] = instr[64*(s/4)+SRC_LO+8*(s%4) +: 8];
    assign fetch_bank[s] = BANKS'(1) << specifier[s][7:4];
    assign fetch_entry[s] = specifier[s][3:0];
    assign reads_bank[s] = fetch_eval[s/4] & (specifier[s][7:4] < 4'(BANKS));
    assign reads_import[s] = fetch_eval[s/4] & ((specifier[s] == SRC_IMPORT0) | (specifier[s] == SRC_IMPORT1));
  end

  // pairwise compares, earlier slot t against slot s
  logic [SLOTS-1:0][SLOTS-1:0] same_entry;
  logic [SLOTS-1:0][SLOTS-1:0] same_bank;
  logic [SLOTS-1:0][SLOTS-1:0] other_entry;

  always_comb begin
    same_entry = '0;
    same_bank = '0;
    other_entry = '0;
    for (int s = 1; s < SLOTS; s++) begin
      for (int t = 0; t < s; t++) begin
        same_entry[t][s] = specifier[t] == specifier[s];
        same_bank[t][s] = reads_bank[t] & (specifier[t][7:4] == specifier[s][7:4]);
        other_entry[t][s] = same_bank[t][s] & ~same_entry[t][s];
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
        first_read[s] = first_read[s] & ~(reads_bank[t] & same_entry[t][s]);
      end
    end
    for (int s = 1; s < SLOTS; s++) begin
      for (int t = 0; t < s; t++) begin
        repeats[t][s] = reads_bank[s] & first_read[t] & same_entry[t][s];
      end
    end
  end

  // Rank 1 or more means another entry of the bank is read in an earlier slot.
  // A first read has rank 2 or more exactly when an earlier slot of its bank
  // already has rank 1 or more, because those two slots name two entries that
  // the first read differs from.
  logic [SLOTS-1:0] rank_one;
  logic [SLOTS-1:0] rank_two;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      rank_one[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        rank_one[s] = rank_one[s] | other_entry[t][s];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      rank_two[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        rank_two[s] = rank_two[s] | (rank_one[t] & same_bank[t][s]);
      end
      rank_two[s] = rank_two[s] & rank_one[s];
    end
  end

  // bypass from the word now in R, which will be in X
  logic [SLOTS-1:0] takes_bypass;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      takes_bypass[s] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if ((specifier[s][7:5] == 3'(k)) & read_write[k] & (read_dst[k] == specifier[s][4:0])) begin
          takes_bypass[s] = reads_bank[s];
        end
      end
    end
  end

  // Three distinct entries in one bank need a second pass. The present bits
  // give this without the ranking, which keeps hold_req shallow.
  logic [BANKS-1:0][ENTRIES-1:0] present;
  logic [BANKS-1:0] crowded;

  always_comb begin
    present = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int s = 0; s < SLOTS; s++) begin
          present[b][e] = present[b][e] | (reads_bank[s] & (specifier[s] == 8'(ENTRIES * b + e)));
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
  logic [2*BANKS-1:0][3:0] first_address;
  logic [2*BANKS-1:0][3:0] next_address;

  assign first_port_zero = first_read & ~takes_bypass & ~rank_one;
  assign first_port_one = first_read & ~takes_bypass & rank_one & ~rank_two;
  assign next_port_zero = next_now & ~next_port;
  assign next_port_one = next_now & next_port;

  tile_port_address u_first_address (
    .port_zero(first_port_zero),
    .port_one(first_port_one),
    .slot_bank(fetch_bank),
    .slot_entry(fetch_entry),
    .port_address(first_address)
  );

  tile_port_address u_next_address (
    .port_zero(next_port_zero),
    .port_one(next_port_one),
    .slot_bank(slot_bank),
    .slot_entry(slot_entry),
    .port_address(next_address)
  );

  // Pass state of the first reads. It loads in an issue cycle and in every
  // pass before the last, also during the hold. The cluster raises hold
  // whenever hold_req is high, so early_pass alone tells a new pass from a
  // new word, and the late hold only reaches the clock gate. hold_req is an
  // equal flop that drives only the port, to keep the output budget to one
  // flop and its port buffer.
  logic pass_clk;
  logic more_passes;

  clock_gate u_pass_gate (
    .clk(clk),
    .enable(advance | early_pass | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(pass_clk)
  );

  assign more_passes = early_pass ? |next_later : |crowded;

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      entry_now <= '0;
      later <= '0;
      entry_port <= '0;
      early_pass <= 1'b0;
      hold_req <= 1'b0;
    end else if (early_pass) begin
      entry_now <= next_now;
      later <= next_later;
      entry_port <= next_port;
      early_pass <= more_passes;
      hold_req <= more_passes;
    end else begin
      entry_now <= first_read & ~takes_bypass & ~rank_two;
      later <= first_read & rank_two;
      entry_port <= first_read & rank_one;
      early_pass <= more_passes;
      hold_req <= more_passes;
    end
  end

  // An idle port reads entry 0.
  always_ff @(posedge pass_clk) begin
    for (int p = 0; p < 2*BANKS; p++) begin
      port_select[p] <= ENTRIES'(1) << (early_pass ? next_address[p] : first_address[p]);
    end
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
