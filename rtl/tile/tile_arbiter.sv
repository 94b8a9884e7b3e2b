// Bank-conflict arbiter, the D stage and the R-stage instruction register. In
// F we only flag a word that needs more than one pass (some bank with three or
// more distinct reads) and register the word. In D we mark the entries that
// the word reads in each bank (the present bits, bypassed reads included),
// match the bypass against the word in R and load R. Each bank schedules its
// own read ports from its present bits, two entries a pass in entry order, and
// tells us how many entries still wait after the coming pass. early_pass is
// high while the R word is in a pass before its last, and the two hold
// requests give its value in the next cycle, bit 0 for an issue cycle and bit 1
// for a held one.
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
  input  logic [BANKS-1:0] bank_waiting_three,
  input  logic [BANKS-1:0] bank_waiting_five,
  output logic [LANES-1:0] read_eval,
  output logic [LANES-1:0] read_force,
  output logic [LANES-1:0] read_write,
  output logic [LANES-1:0][15:0] read_table,
  output logic [LANES-1:0][4:0] read_dst,
  output logic [SLOTS-1:0] slot_read,
  output logic [SLOTS-1:0] slot_bypass,
  output logic [SLOTS-1:0][1:0] slot_import,
  output logic [SLOTS-1:0][BANKS-1:0] slot_bank,
  output logic [SLOTS-1:0][3:0] slot_entry,
  output logic [BANKS-1:0][ENTRIES-1:0] present,
  output logic pass_clk,
  output logic early_pass,
  output logic [1:0] hold_req
);

  // Flags whether at least the given number (one to five) of the entry bits
  // are set, by a tree of pairs that counts up to five in thermometer code.
  function automatic logic at_least(input logic [ENTRIES-1:0] bits, input int number);
    logic [ENTRIES-1:0][4:0] node;
    logic [4:0] left;
    logic [4:0] right;
    for (int e = 0; e < ENTRIES; e++) begin
      node[e] = {4'b0, bits[e]};
    end
    for (int width = ENTRIES; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        left = node[2*i];
        right = node[2*i+1];
        for (int j = 0; j < 5; j++) begin
          node[i][j] = left[j] | right[j];
          for (int x = 0; x < j; x++) begin
            node[i][j] = node[i][j] | (left[x] & right[j-1-x]);
          end
        end
      end
    end
    return node[0][number-1];
  endfunction

  // F: evaluating lanes and the banks that the word reads
  logic [LANES-1:0] fetch_eval;
  logic [SLOTS-1:0][7:0] fetch_specifier;
  logic [BANKS-1:0][ENTRIES-1:0] fetch_present;
  logic [BANKS-1:0] fetch_crowded;
  logic fetch_multi;

  for (genvar k = 0; k < LANES; k++) begin : g_fetch_lane
    logic [1:0] op;

    assign op = instr[64*k+OP_LO +: 2];
    assign fetch_eval[k] = instr_valid & ((op == OP_EVAL) | (op == OP_EVAL_FORCE));
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_fetch_slot
    assign fetch_specifier[s] = instr[64*(s/4)+SRC_LO+8*(s%4) +: 8];
  end

  always_comb begin
    fetch_present = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int s = 0; s < SLOTS; s++) begin
          fetch_present[b][e] = fetch_present[b][e]
                              | (fetch_eval[s/4] & (fetch_specifier[s] == 8'(16 * b + e)));
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fetch_crowded[b] = at_least(fetch_present[b], 3);
    end
  end

  assign fetch_multi = |fetch_crowded;

  // D word control and the more-than-one-pass flag, loaded in every issue cycle
  logic decode_valid;
  logic decode_multi;
  logic [LANES-1:0][1:0] decode_op;

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_multi <= 1'b0;
    end else begin
      decode_valid <= instr_valid;
      decode_multi <= fetch_multi;
    end
  end

  always_ff @(posedge issue_clk) begin
    for (int k = 0; k < LANES; k++) begin
      decode_op[k] <= instr[64*k+OP_LO +: 2];
    end
  end

  // D word fields, loaded only for evaluating lanes
  logic [LANES-1:0][15:0] decode_table;
  logic [SLOTS-1:0][7:0] decode_specifier;
  logic [LANES-1:0][4:0] decode_dst;
  logic [LANES-1:0] decode_we;

  for (genvar k = 0; k < LANES; k++) begin : g_decode_word
    logic field_clk;
    logic [15:0] field_table;
    logic [3:0][7:0] field_specifier;
    logic [4:0] field_dst;
    logic field_we;

    clock_gate u_field_gate (
      .clk(clk),
      .enable(advance & fetch_eval[k]),
      .test_enable(test_mode),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      field_table <= instr[64*k+TT_LO +: 16];
      field_specifier <= fetch_specifier[4*k +: 4];
      field_dst <= instr[64*k+DST_LO +: 5];
      field_we <= instr[64*k+WE_BIT];
    end

    assign decode_table[k] = field_table;
    assign decode_specifier[4*k +: 4] = field_specifier;
    assign decode_dst[k] = field_dst;
    assign decode_we[k] = field_we;
  end

  // D: lane and slot controls
  logic [LANES-1:0] decode_eval;
  logic [LANES-1:0] decode_force;
  logic [LANES-1:0] decode_write;
  logic [SLOTS-1:0][BANKS-1:0] decode_bank;
  logic [SLOTS-1:0][3:0] decode_entry;
  logic [SLOTS-1:0][ENTRIES-1:0] decode_entry_line;
  logic [SLOTS-1:0] reads_bank;
  logic [SLOTS-1:0][1:0] reads_import;

  for (genvar k = 0; k < LANES; k++) begin : g_decode_lane
    assign decode_eval[k] = decode_valid & ((decode_op[k] == OP_EVAL) | (decode_op[k] == OP_EVAL_FORCE));
    assign decode_force[k] = decode_valid & (decode_op[k] == OP_EVAL_FORCE);
    assign decode_write[k] = decode_eval[k] & decode_we[k];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_decode_slot
    assign decode_bank[s] = BANKS'(1) << decode_specifier[s][7:4];
    assign decode_entry[s] = decode_specifier[s][3:0];
    assign decode_entry_line[s] = ENTRIES'(1) << decode_specifier[s][3:0];
    assign reads_bank[s] = decode_eval[s/4] & (decode_specifier[s][7:4] < 4'(BANKS));
    // Each import word has its own select flop, so the late import words meet
    // a decoded select at the operand registers.
    assign reads_import[s][0] = decode_eval[s/4] & (decode_specifier[s] == SRC_IMPORT0);
    assign reads_import[s][1] = decode_eval[s/4] & (decode_specifier[s] == SRC_IMPORT1);
  end

  // present bits, one per bank entry that some evaluating slot names
  always_comb begin
    present = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int s = 0; s < SLOTS; s++) begin
          present[b][e] = present[b][e] | (decode_eval[s/4] & decode_bank[s][b] & decode_entry_line[s][e]);
        end
      end
    end
  end

  // bypass from the word now in R, which will be in X
  logic [SLOTS-1:0] takes_bypass;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      takes_bypass[s] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if ((decode_specifier[s][7:5] == 3'(k)) & read_write[k] & (read_dst[k] == decode_specifier[s][4:0])) begin
          takes_bypass[s] = reads_bank[s];
        end
      end
    end
  end

  // R control, loaded in every issue cycle
  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      read_eval <= '0;
      read_force <= '0;
      read_write <= '0;
      slot_read <= '0;
      slot_bypass <= '0;
      slot_import <= '0;
    end else begin
      read_eval <= decode_eval;
      read_force <= decode_force;
      read_write <= decode_write;
      slot_read <= reads_bank & ~takes_bypass;
      slot_bypass <= reads_bank & takes_bypass;
      slot_import <= reads_import;
    end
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
      .enable(advance & decode_eval[k]),
      .test_enable(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_table <= decode_table[k];
      word_dst <= decode_dst[k];
      for (int j = 0; j < 4; j++) begin
        word_bank[j] <= decode_bank[4*k+j];
        word_entry[j] <= decode_entry[4*k+j];
      end
    end

    assign read_table[k] = word_table;
    assign read_dst[k] = word_dst;
    assign slot_bank[4*k +: 4] = word_bank;
    assign slot_entry[4*k +: 4] = word_entry;
  end

  // Pass state. It loads in an issue cycle and in every pass before the
  // last, also during the hold, and so do the banks' schedules on the same
  // clock. The cluster raises hold whenever early_pass is high, so early_pass
  // alone tells a new pass from a new word, and the late hold only reaches
  // the clock gate.
  logic waiting_three;
  logic more_passes;

  assign waiting_three = |bank_waiting_three;
  assign more_passes = early_pass ? waiting_three : decode_multi;

  clock_gate u_pass_gate (
    .clk(clk),
    .enable(advance | early_pass | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      early_pass <= 1'b0;
    end else begin
      early_pass <= more_passes;
    end
  end

  // whether the D word needs three or more passes
  logic [BANKS-1:0] decode_crowded;
  logic decode_long;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      decode_crowded[b] = at_least(present[b], 5);
    end
  end

  assign decode_long = |decode_crowded;

  // Hold requests for the next cycle, one for an issue cycle and one for a
  // held cycle. Where the R word of the next cycle will be in a pass before
  // its last, each request tells whether two or more passes then remain, from
  // the banks' waiting entries or the D word's present bits. Otherwise it is
  // the flag of the word that will be in D.
  logic early_if_issued;
  logic early_if_held;
  logic two_passes_left;
  logic [1:0] request_issued;
  logic [1:0] request_held;

  assign early_if_issued = early_pass ? waiting_three : decode_multi;
  assign early_if_held = early_pass & waiting_three;
  assign two_passes_left = early_pass ? |bank_waiting_five : decode_long;

  assign request_issued[0] = early_if_issued ? two_passes_left : fetch_multi;
  assign request_issued[1] = early_if_issued & two_passes_left;
  assign request_held[0] = early_if_held ? two_passes_left : decode_multi;
  assign request_held[1] = early_if_held & two_passes_left;

  // Each request is a flop of its own that drives only the port, holding the
  // complement so that the flop's inverting output drives the port buffer.
  // The late hold only chooses between the two prepared values.
  logic [1:0] hold_request_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_request_n <= '1;
    end else begin
      hold_request_n <= advance ? ~request_issued : ~request_held;
    end
  end

  assign hold_req = ~hold_request_n;

endmodule
