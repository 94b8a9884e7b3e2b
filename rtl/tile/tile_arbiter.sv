// Bank-conflict arbiter and the R-stage instruction register. In F we mark
// the entries that the word reads in each bank (the present bits, bypassed
// reads included), and a bank with three or more needs a second pass. Each
// bank schedules its own read ports from its present bits, two entries a pass
// in entry order, and tells us whether three or more still wait after the
// coming pass. hold_req is high while the R word is in a pass before its last.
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
  input  logic [BANKS-1:0] bank_crowded,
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
  output logic hold_req
);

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
  logic [SLOTS-1:0][ENTRIES-1:0] fetch_entry_line;
  logic [SLOTS-1:0] reads_bank;
  logic [SLOTS-1:0][1:0] reads_import;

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
    assign fetch_entry_line[s] = ENTRIES'(1) << specifier[s][3:0];
    assign reads_bank[s] = fetch_eval[s/4] & (specifier[s][7:4] < 4'(BANKS));
    // Each import word has its own select flop, so the late import words meet
    // a decoded select at the operand registers.
    assign reads_import[s][0] = fetch_eval[s/4] & (specifier[s] == SRC_IMPORT0);
    assign reads_import[s][1] = fetch_eval[s/4] & (specifier[s] == SRC_IMPORT1);
  end

  // present bits, one per bank entry that some evaluating slot names
  always_comb begin
    present = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int s = 0; s < SLOTS; s++) begin
          present[b][e] = present[b][e] | (fetch_eval[s/4] & fetch_bank[s][b] & fetch_entry_line[s][e]);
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
        if ((specifier[s][7:5] == 3'(k)) & read_write[k] & (read_dst[k] == specifier[s][4:0])) begin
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
      read_eval <= fetch_eval;
      read_force <= fetch_force;
      read_write <= fetch_write;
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

  // Pass state. It loads in an issue cycle and in every pass before the
  // last, also during the hold, and so do the banks' schedules on the same
  // clock. The cluster raises hold whenever hold_req is high, so early_pass
  // alone tells a new pass from a new word, and the late hold only reaches
  // the clock gate.
  logic [BANKS-1:0] crowded;
  logic more_passes;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      crowded[b] = at_least_three(present[b]);
    end
  end

  assign more_passes = early_pass ? |bank_crowded : |crowded;

  clock_gate u_pass_gate (
    .clk(clk),
    .enable(advance | early_pass | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(pass_clk)
  );

  // hold_req is a flop of its own that drives only the port, holding the
  // complement so that the flop's inverting output drives the port buffer.
  logic hold_request_n;

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      early_pass <= 1'b0;
      hold_request_n <= 1'b1;
    end else begin
      early_pass <= more_passes;
      hold_request_n <= ~more_passes;
    end
  end

  assign hold_req = ~hold_request_n;

endmodule
