// Evaluation cluster: eight tiles of LANES lanes, one instruction SRAM per
// lane, the exchange crossbar, two neighbor links, the load and result ports,
// the observe unit, memory BIST and the register port on reg_clk. The tiles
// take the core reset through a register beside each of them, one cycle after
// the cluster's own registers.
module cluster
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // load port
  input  logic load_valid,
  output logic load_ready,
  input  logic [127:0] load_data,

  // result port
  output logic result_valid,
  input  logic result_ready,
  output logic [63:0] result_data,

  // east link
  output logic east_tx_valid,
  input  logic east_tx_ready,
  output logic [63:0] east_tx_data,
  input  logic east_rx_valid,
  output logic east_rx_ready,
  input  logic [63:0] east_rx_data,

  // west link
  output logic west_tx_valid,
  input  logic west_tx_ready,
  output logic [63:0] west_tx_data,
  input  logic west_rx_valid,
  output logic west_rx_ready,
  input  logic [63:0] west_rx_data,

  // register port
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // scan
  input  logic scan_en,
  input  logic test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic core_port_enable;
  logic register_rst_n;
  logic register_port_enable;
  logic [TILES-1:0] tile_reset_q;
  logic [TILES-1:0] tile_rst_n;

  // instruction memories
  logic [GLOBAL_LANES-1:0][63:0] sram_read_data;
  logic [GLOBAL_LANES-1:0][63:0] sram_write_data;
  logic [TILES-1:0][7:0] sram_address;
  logic [TILES-1:0] sram_enable;
  logic [GLOBAL_LANES-1:0] sram_write;
  logic [TILES-1:0] pattern_select;
  logic [TILES-1:0] pattern;
  logic [TILES-1:0] instr_valid;
  logic [TILES-1:0] tile_valid;

  // tiles
  logic [TILES-1:0][1:0] hold_req;
  logic [GLOBAL_LANES-1:0][31:0] lane_result;
  logic [TILES-1:0][64*LANES-1:0] tile_instr;
  logic [TILES-1:0][32*LANES-1:0] tile_result;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_in;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;
  logic [TILES-1:0][1:0][31:0] import_word;
  logic [TILES-1:0] cfg_valid;
  logic [TILES-1:0][4:0] cfg_addr;
  logic [TILES-1:0][31:0] cfg_data;

  // hold copies
  logic [TILES-1:0] tile_hold;
  logic [TILES-1:0] group_hold;
  logic sequencer_hold;
  logic select_hold;
  logic exchange_hold;
  logic east_hold;
  logic west_hold;
  logic vector_hold;
  logic result_hold;
  logic counter_hold;
  logic conflict;

  // sequencer
  logic end_observe;
  logic dump_pending;
  logic pass_done;
  logic running;
  logic stop_pending;
  logic [15:0] pass_number;

  // register port and commands
  logic request;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic [31:0] read_data;
  logic run_start;
  logic stop_request;
  logic mbist_start;
  logic command_start;
  logic clear;
  logic [15:0] passes_next;
  logic [1:0] pair_enable;
  logic [1:0] pair_enable_next;
  logic pointer_write;
  logic [31:0] load_pointer;

  // memory test
  logic test_request;
  logic test_write;
  logic [7:0] test_address;
  logic test_pattern;
  logic mbist_busy;
  logic mbist_done;
  logic mbist_pass;
  logic [GLOBAL_LANES-1:0] mbist_fail;

  // load port and vector queue
  logic vector_push;
  logic vector_room_one;
  logic vector_room_two;
  logic [127:0] vector_push_data;
  logic write_request;
  logic [7:0] write_address;
  logic [$clog2(GLOBAL_LANES / 2)-1:0] write_pair;
  logic [TILES-1:0][1:0][63:0] write_words;
  logic load_pending;
  logic beat_error;
  logic [3:0][31:0] vector_head_kept;
  logic [3:0][31:0] vector_head_popped;
  logic vector_head_empty;
  logic vector_head_single;
  logic vector_empty_held;
  logic vector_empty_advanced;

  // exchange
  logic [DESTS+2:0][7:0] control_field;
  logic [DESTS-1:0][GLOBAL_LANES+7:0] source_select;
  logic [DESTS-1:0] destination_load;
  logic pop_vector;
  logic pop_east;
  logic pop_west;
  logic vector_need_t;
  logic vector_need_e;
  logic east_need_t;
  logic east_need_e;
  logic west_need_t;
  logic west_need_e;
  logic east_push_t;
  logic east_push_e;
  logic west_push_t;
  logic west_push_e;
  logic [1:0][31:0] east_transmit;
  logic [1:0][31:0] west_transmit;
  logic [3:0][31:0] observe_word;

  // links
  logic [1:0][31:0] east_head_kept;
  logic [1:0][31:0] east_head_popped;
  logic [1:0][31:0] west_head_kept;
  logic [1:0][31:0] west_head_popped;
  logic east_empty_held;
  logic east_empty_advanced;
  logic west_empty_held;
  logic west_empty_advanced;
  logic east_full_held;
  logic east_full_advanced;
  logic west_full_held;
  logic west_full_advanced;
  logic link_stall;
  logic link_wait;

  // observe and result
  logic [1:0] beat_offer;
  logic [1:0][48:0] beat;
  logic [2:0] result_free;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n),
    .port_enable(core_port_enable)
  );

  reset_sync u_register_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(register_rst_n),
    .port_enable(register_port_enable)
  );

  // Tile resets. In test mode they follow the pin, like the synchronizer.
  // The bypass takes the pin itself rather than the synchronized reset, so
  // that the functional path to the tiles starts at these registers.
  always_ff @(posedge clk) begin
    tile_reset_q <= {TILES{core_rst_n}};
  end

  assign tile_rst_n = test_mode ? {TILES{core_rst_n}} : tile_reset_q;

  // tiles
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign tile_instr[t] = sram_read_data[t * LANES +: LANES];
    assign lane_result[t * LANES +: LANES] = tile_result[t];
    assign tile_scan_in[t] = scan_in[t * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS];
    assign scan_out[t * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[t];
  end

  tile u_tile_0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .instr(tile_instr[0]),
    .instr_valid(tile_valid[0]),
    .hold_req(hold_req[0]),
    .hold(tile_hold[0]),
    .result(tile_result[0]),
    .import_word(import_word[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_data(cfg_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0])
  );

  tile u_tile_1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .instr(tile_instr[1]),
    .instr_valid(tile_valid[1]),
    .hold_req(hold_req[1]),
    .hold(tile_hold[1]),
    .result(tile_result[1]),
    .import_word(import_word[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_data(cfg_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1])
  );

  tile u_tile_2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .instr(tile_instr[2]),
    .instr_valid(tile_valid[2]),
    .hold_req(hold_req[2]),
    .hold(tile_hold[2]),
    .result(tile_result[2]),
    .import_word(import_word[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_data(cfg_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2])
  );

  tile u_tile_3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .instr(tile_instr[3]),
    .instr_valid(tile_valid[3]),
    .hold_req(hold_req[3]),
    .hold(tile_hold[3]),
    .result(tile_result[3]),
    .import_word(import_word[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_data(cfg_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3])
  );

  tile u_tile_4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .instr(tile_instr[4]),
    .instr_valid(tile_valid[4]),
    .hold_req(hold_req[4]),
    .hold(tile_hold[4]),
    .result(tile_result[4]),
    .import_word(import_word[4]),
    .cfg_valid(cfg_valid[4]),
    .cfg_addr(cfg_addr[4]),
    .cfg_data(cfg_data[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4])
  );

  tile u_tile_5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .instr(tile_instr[5]),
    .instr_valid(tile_valid[5]),
    .hold_req(hold_req[5]),
    .hold(tile_hold[5]),
    .result(tile_result[5]),
    .import_word(import_word[5]),
    .cfg_valid(cfg_valid[5]),
    .cfg_addr(cfg_addr[5]),
    .cfg_data(cfg_data[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5])
  );

  tile u_tile_6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .instr(tile_instr[6]),
    .instr_valid(tile_valid[6]),
    .hold_req(hold_req[6]),
    .hold(tile_hold[6]),
    .result(tile_result[6]),
    .import_word(import_word[6]),
    .cfg_valid(cfg_valid[6]),
    .cfg_addr(cfg_addr[6]),
    .cfg_data(cfg_data[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6])
  );

  tile u_tile_7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .instr(tile_instr[7]),
    .instr_valid(tile_valid[7]),
    .hold_req(hold_req[7]),
    .hold(tile_hold[7]),
    .result(tile_result[7]),
    .import_word(import_word[7]),
    .cfg_valid(cfg_valid[7]),
    .cfg_addr(cfg_addr[7]),
    .cfg_data(cfg_data[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7])
  );

  // The cluster's own chains are stitched in the layout flow.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

  // instruction memories
  for (genvar g = 0; g < GLOBAL_LANES; g++) begin : g_lane
    assign sram_write_data[g] = pattern_select[g / LANES] ? {64{pattern[g / LANES]}} : write_words[g / LANES][g % 2];

    imem u_imem (
      .clk(clk),
      .chip_enable(sram_enable[g / LANES]),
      .write_enable(sram_write[g]),
      .addr(sram_address[g / LANES]),
      .write_data(sram_write_data[g]),
      .read_data(sram_read_data[g])
    );
  end

  sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(sequencer_hold),
    .group_hold(group_hold),
    .test_mode(test_mode),
    .run_start(run_start),
    .stop_request(stop_request),
    .passes_next(passes_next),
    .lane0_op(sram_read_data[0][OP_HI:OP_LO]),
    .test_request(test_request),
    .test_write(test_write),
    .test_address(test_address),
    .test_pattern(test_pattern),
    .load_write(write_request),
    .load_address(write_address),
    .load_pair(write_pair),
    .sram_address(sram_address),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .pattern_select(pattern_select),
    .pattern(pattern),
    .instr_valid(instr_valid),
    .tile_valid(tile_valid),
    .end_observe(end_observe),
    .dump_pending(dump_pending),
    .pass_done(pass_done),
    .running(running),
    .stop_pending(stop_pending),
    .pass_number(pass_number)
  );

  mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(mbist_start),
    .read_data(sram_read_data),
    .request(test_request),
    .write(test_write),
    .address(test_address),
    .pattern(test_pattern),
    .busy(mbist_busy),
    .done(mbist_done),
    .pass(mbist_pass),
    .fail(mbist_fail)
  );

  // load port
  load_port u_load_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_enable(core_port_enable),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_data(load_data),
    .pointer_write(pointer_write),
    .pointer_vector(request_data[31]),
    .pointer_position(request_data[7 + $clog2(GLOBAL_LANES / 2):0]),
    .pointer(load_pointer),
    .running(running),
    .mbist_busy(mbist_busy),
    .command_start(command_start),
    .vector_room_one(vector_room_one),
    .vector_room_two(vector_room_two),
    .vector_push(vector_push),
    .vector_push_data(vector_push_data),
    .write_request(write_request),
    .write_address(write_address),
    .write_pair(write_pair),
    .write_words(write_words),
    .load_pending(load_pending),
    .beat_error(beat_error)
  );

  vector_queue u_vector_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(vector_hold),
    .push(vector_push),
    .push_data(vector_push_data),
    .room_one(vector_room_one),
    .room_two(vector_room_two),
    .pop(pop_vector),
    .head_kept(vector_head_kept),
    .head_popped(vector_head_popped),
    .head_empty(vector_head_empty),
    .head_single(vector_head_single),
    .empty_held(vector_empty_held),
    .empty_advanced(vector_empty_advanced)
  );

  // exchange
  for (genvar g = 0; g < DESTS + 3; g++) begin : g_owner
    assign control_field[g] = sram_read_data[g][XSEL_HI:0];
  end

  exchange_select u_exchange_select (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(select_hold),
    .test_mode(test_mode),
    .instr_valid(instr_valid),
    .control_field(control_field),
    .source_select(source_select),
    .destination_load(destination_load),
    .pop_vector(pop_vector),
    .pop_east(pop_east),
    .pop_west(pop_west),
    .vector_need_t(vector_need_t),
    .vector_need_e(vector_need_e),
    .east_need_t(east_need_t),
    .east_need_e(east_need_e),
    .west_need_t(west_need_t),
    .west_need_e(west_need_e),
    .east_push_t(east_push_t),
    .east_push_e(east_push_e),
    .west_push_t(west_push_t),
    .west_push_e(west_push_e)
  );

  exchange u_exchange (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_rst_n(tile_rst_n),
    .hold(exchange_hold),
    .test_mode(test_mode),
    .lane_result(lane_result),
    .east_head_kept(east_head_kept),
    .east_head_popped(east_head_popped),
    .west_head_kept(west_head_kept),
    .west_head_popped(west_head_popped),
    .vector_head_kept(vector_head_kept),
    .vector_head_popped(vector_head_popped),
    .vector_empty(vector_head_empty),
    .vector_single(vector_head_single),
    .vector_push_data(vector_push_data),
    .pop_east(pop_east),
    .pop_west(pop_west),
    .pop_vector(pop_vector),
    .source_select(source_select),
    .destination_load(destination_load),
    .import_word(import_word),
    .east_transmit(east_transmit),
    .west_transmit(west_transmit),
    .observe_word(observe_word)
  );

  // links
  link_receive u_east_receive (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(east_hold),
    .port_enable(core_port_enable),
    .rx_valid(east_rx_valid),
    .rx_ready(east_rx_ready),
    .rx_data(east_rx_data),
    .pop(pop_east),
    .head_kept(east_head_kept),
    .head_popped(east_head_popped),
    .empty_held(east_empty_held),
    .empty_advanced(east_empty_advanced)
  );

  link_receive u_west_receive (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(west_hold),
    .port_enable(core_port_enable),
    .rx_valid(west_rx_valid),
    .rx_ready(west_rx_ready),
    .rx_data(west_rx_data),
    .pop(pop_west),
    .head_kept(west_head_kept),
    .head_popped(west_head_popped),
    .empty_held(west_empty_held),
    .empty_advanced(west_empty_advanced)
  );

  link_transmit u_east_transmit (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(east_hold),
    .port_enable(core_port_enable),
    .push(east_push_e),
    .push_words(east_transmit),
    .tx_valid(east_tx_valid),
    .tx_ready(east_tx_ready),
    .tx_data(east_tx_data),
    .full_held(east_full_held),
    .full_advanced(east_full_advanced)
  );

  link_transmit u_west_transmit (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(west_hold),
    .port_enable(core_port_enable),
    .push(west_push_e),
    .push_words(west_transmit),
    .tx_valid(west_tx_valid),
    .tx_ready(west_tx_ready),
    .tx_data(west_tx_data),
    .full_held(west_full_held),
    .full_advanced(west_full_advanced)
  );

  // hold
  hold_control u_hold_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold_req(hold_req),
    .tile_hold(tile_hold),
    .group_hold(group_hold),
    .sequencer_hold(sequencer_hold),
    .select_hold(select_hold),
    .exchange_hold(exchange_hold),
    .east_hold(east_hold),
    .west_hold(west_hold),
    .vector_hold(vector_hold),
    .result_hold(result_hold),
    .counter_hold(counter_hold),
    .conflict(conflict),
    .vector_need_t(vector_need_t),
    .vector_need_e(vector_need_e),
    .east_need_t(east_need_t),
    .east_need_e(east_need_e),
    .west_need_t(west_need_t),
    .west_need_e(west_need_e),
    .east_push_t(east_push_t),
    .east_push_e(east_push_e),
    .west_push_t(west_push_t),
    .west_push_e(west_push_e),
    .vector_empty_held(vector_empty_held),
    .vector_empty_advanced(vector_empty_advanced),
    .east_empty_held(east_empty_held),
    .east_empty_advanced(east_empty_advanced),
    .west_empty_held(west_empty_held),
    .west_empty_advanced(west_empty_advanced),
    .east_full_held(east_full_held),
    .east_full_advanced(east_full_advanced),
    .west_full_held(west_full_held),
    .west_full_advanced(west_full_advanced),
    .end_observe(end_observe),
    .dump_pending(dump_pending),
    .result_free(result_free),
    .pair_enable_next(pair_enable_next),
    .clear(clear),
    .link_stall(link_stall),
    .link_wait(link_wait)
  );

  // observe unit and result port
  observe u_observe (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(result_hold),
    .test_mode(test_mode),
    .observe_word(observe_word),
    .pair_load({destination_load[DEST_OBSERVE_BASE + 2], destination_load[DEST_OBSERVE_BASE]}),
    .pair_enable(pair_enable),
    .dump_pending(dump_pending),
    .pass_number(pass_number),
    .beat_offer(beat_offer),
    .beat(beat)
  );

  result_queue u_result_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(result_hold),
    .test_mode(test_mode),
    .port_enable(core_port_enable),
    .offer(beat_offer),
    .beat(beat),
    .free_after_pop(result_free),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data)
  );

  // register port
  register_port u_register_port (
    .reg_clk(reg_clk),
    .rst_n(register_rst_n),
    .port_enable(register_port_enable),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data)
  );

  control_registers u_control_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_rst_n(tile_rst_n),
    .test_mode(test_mode),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .run_start(run_start),
    .stop_request(stop_request),
    .mbist_start(mbist_start),
    .command_start(command_start),
    .clear(clear),
    .passes_next(passes_next),
    .pair_enable(pair_enable),
    .pair_enable_next(pair_enable_next),
    .pointer_write(pointer_write),
    .load_pointer(load_pointer),
    .running(running),
    .stop_pending(stop_pending),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass),
    .mbist_fail(mbist_fail),
    .load_pending(load_pending),
    .beat_error(beat_error),
    .link_stall(link_stall),
    .link_wait(link_wait),
    .hold(counter_hold),
    .conflict(conflict),
    .pass_done(pass_done),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

endmodule
