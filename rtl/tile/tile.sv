// Evaluation tile. In F we register the word and flag whether it needs more
// than one pass. In D the arbiter marks the entries that the word reads and
// each bank schedules its own read ports from them, R fills the operand
// registers through the crossbar in one or more passes, and each lane
// evaluates in X, writes its bank and loads its result register. A hold
// freezes every stage, and only the staging registers and the pass state of a
// tile still in its passes move meanwhile. The two hold requests tell the
// cluster a cycle ahead whether the tile's pass state will hold it, for an
// issue cycle and for a held one. The word in X keeps writing its bank entry
// through the hold, which is harmless because its value cannot change.
module tile
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [64*LANES-1:0] instr,
  input  logic instr_valid,
  output logic [1:0] hold_req,
  input  logic hold,
  output logic [32*LANES-1:0] result,
  input  logic [63:0] import_word,
  input  logic cfg_valid,
  input  logic [4:0] cfg_addr,
  input  logic [31:0] cfg_data,
  // Scan is stitched after synthesis, so the chains are open here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic test_mode,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // The late hold reaches only clock gate enables and the select of the hold
  // request flops. The gates are this one, the pass gate, and one per lane
  // each for the D word, the R word, the operands and the result. One gate for
  // all of these would sit higher in the clock tree and need its enable
  // earlier, which costs more than the extra loads.
  logic advance;
  logic issue_clk;

  assign advance = ~hold;

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(advance | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(issue_clk)
  );

  // F, D and R control
  logic [LANES-1:0] read_eval;
  logic [LANES-1:0] read_force;
  logic [LANES-1:0] read_write;
  logic [LANES-1:0][15:0] read_table;
  logic [LANES-1:0][4:0] read_dst;
  logic [SLOTS-1:0] slot_read;
  logic [SLOTS-1:0] slot_bypass;
  logic [SLOTS-1:0][1:0] slot_import;
  logic [SLOTS-1:0][BANKS-1:0] slot_bank;
  logic [SLOTS-1:0][3:0] slot_entry;
  logic [BANKS-1:0][ENTRIES-1:0] present;
  logic [BANKS-1:0] bank_waiting_three;
  logic [BANKS-1:0] bank_waiting_five;
  logic pass_clk;
  logic early_pass;

  tile_arbiter u_arbiter (
    .clk(clk),
    .issue_clk(issue_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .advance(advance),
    .instr(instr),
    .instr_valid(instr_valid),
    .bank_waiting_three(bank_waiting_three),
    .bank_waiting_five(bank_waiting_five),
    .read_eval(read_eval),
    .read_force(read_force),
    .read_write(read_write),
    .read_table(read_table),
    .read_dst(read_dst),
    .slot_read(slot_read),
    .slot_bypass(slot_bypass),
    .slot_import(slot_import),
    .slot_bank(slot_bank),
    .slot_entry(slot_entry),
    .present(present),
    .pass_clk(pass_clk),
    .early_pass(early_pass),
    .hold_req(hold_req)
  );

  // register banks and their read schedules
  logic [BANKS-1:0] bank_write;
  logic [LANES-1:0][3:0] write_entry;
  logic [LANES-1:0][31:0] lane_result;
  logic [2*BANKS-1:0][3:0] port_address;
  logic [2*BANKS-1:0] port_valid;
  logic [2*BANKS-1:0][31:0] port_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tile_bank u_bank (
      .clk(clk),
      .pass_clk(pass_clk),
      .test_mode(test_mode),
      .early_pass(early_pass),
      .present(present[b]),
      .write_enable(bank_write[b]),
      .write_entry(write_entry[b/2]),
      .write_data(lane_result[b/2]),
      .port_address(port_address[2*b +: 2]),
      .port_valid(port_valid[2*b +: 2]),
      .waiting_three(bank_waiting_three[b]),
      .waiting_five(bank_waiting_five[b]),
      .read_data(port_data[2*b +: 2])
    );
  end

  // the port that reads each slot's entry in this pass
  logic [SLOTS-1:0] slot_now;
  logic [SLOTS-1:0] slot_port;

  tile_port_address u_port_address (
    .slot_read(slot_read),
    .slot_bank(slot_bank),
    .slot_entry(slot_entry),
    .port_address(port_address),
    .port_valid(port_valid),
    .slot_now(slot_now),
    .slot_port(slot_port)
  );

  // operand crossbar, without the import words
  logic [SLOTS-1:0][31:0] crossbar_data;

  tile_crossbar u_crossbar (
    .slot_read(slot_read),
    .slot_bypass(slot_bypass),
    .slot_bank(slot_bank),
    .slot_port(slot_port),
    .port_data(port_data),
    .lane_result(lane_result),
    .crossbar_data(crossbar_data)
  );

  // staging and operand registers, the X word on the same clock per lane
  logic [LANES-1:0] operand_clk;
  logic [SLOTS-1:0][31:0] operand;

  for (genvar k = 0; k < LANES; k++) begin : g_operand_gate
    clock_gate u_operand_gate (
      .clk(clk),
      .enable(advance & read_eval[k]),
      .test_enable(test_mode),
      .gated_clk(operand_clk[k])
    );
  end

  tile_operands u_operands (
    .clk(clk),
    .test_mode(test_mode),
    .operand_clk(operand_clk),
    .early_pass(early_pass),
    .slot_read(slot_read),
    .slot_now(slot_now),
    .slot_import(slot_import),
    .crossbar_data(crossbar_data),
    .import_word(import_word),
    .operand(operand)
  );

  // force register writes
  logic cfg_write;
  logic [LANES-1:0] force_mask_write;
  logic [LANES-1:0] force_value_write;

  assign cfg_write = cfg_valid & ~cfg_addr[4];

  for (genvar k = 0; k < LANES; k++) begin : g_cfg
    assign force_mask_write[k] = cfg_write & (cfg_addr[3:1] == 3'(k)) & ~cfg_addr[0];
    assign force_value_write[k] = cfg_write & (cfg_addr[3:1] == 3'(k)) & cfg_addr[0];
  end

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    tile_lane u_lane (
      .clk(clk),
      .issue_clk(issue_clk),
      .operand_clk(operand_clk[k]),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .advance(advance),
      .read_eval(read_eval[k]),
      .read_force(read_force[k]),
      .read_write(read_write[k]),
      .read_table(read_table[k]),
      .read_dst(read_dst[k]),
      .operand(operand[4*k +: 4]),
      .force_mask_write(force_mask_write[k]),
      .force_value_write(force_value_write[k]),
      .cfg_data(cfg_data),
      .lane_result(lane_result[k]),
      .bank_write(bank_write[2*k +: 2]),
      .write_entry(write_entry[k]),
      .result(result[32*k +: 32])
    );
  end

  assign scan_out = '0;

endmodule
