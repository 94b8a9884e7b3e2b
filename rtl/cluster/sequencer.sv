// Instruction sequencer. One program counter addresses all instruction SRAMs,
// through a copy of the address registers beside each tile's group of SRAMs.
// While hold is high the address pins carry the address of the word in F, so
// that word is read again. After END leaves F nothing valid is fetched until
// the pass has been dumped, seven issue cycles later, and the next pass starts
// at address 0 unless the run ends. Each group keeps the address of the word
// in F and the tile's fetch-valid flag behind a clock gate that its own hold
// copy closes. Its next address is kept twice, as a held cycle and as an issue
// cycle would leave it, and a flop that samples the hold picks one after the
// edge.
module sequencer
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic [TILES-1:0] group_hold,
  input  logic test_mode,

  // commands
  input  logic run_start,
  input  logic stop_request,
  input  logic [15:0] passes_next,

  // op field of global lane 0 in F
  input  logic [1:0] lane0_op,

  // memory test and program load
  input  logic test_request,
  input  logic test_write,
  input  logic [7:0] test_address,
  input  logic test_pattern,
  input  logic load_write,
  input  logic [7:0] load_address,
  input  logic [$clog2(GLOBAL_LANES / 2)-1:0] load_pair,

  // instruction memory pins
  output logic [TILES-1:0][7:0] sram_address,
  output logic [TILES-1:0] sram_enable,
  output logic [GLOBAL_LANES-1:0] sram_write,
  output logic [TILES-1:0] pattern_select,
  output logic [TILES-1:0] pattern,
  output logic [TILES-1:0] instr_valid,
  output logic [TILES-1:0] tile_valid,

  // drain and run status
  output logic end_observe,
  output logic dump_pending,
  output logic pass_done,
  output logic running,
  output logic stop_pending,
  output logic [15:0] pass_number
);

  localparam int PAIR_BITS = $clog2(GLOBAL_LANES / 2);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    DRAIN
  } run_state_e;

  run_state_e state_q;
  run_state_e state_d;
  logic end_in_fetch;
  logic last_pass;
  logic fetch_next;
  logic end_in_decode_q;
  logic end_in_read_q;
  logic end_in_execute_q;
  logic end_in_transfer_q;
  logic end_in_exchange_q;
  logic end_in_observe_q;
  logic dump_q;
  logic stop_pending_q;
  logic [15:0] pass_q;
  logic [15:0] pass_next;
  logic final_pass_q;
  logic dump_next;
  logic [TILES-1:0] step_q;
  logic [TILES-1:0][7:0] next_address;
  logic [TILES-1:0][7:0] next_held_q;
  logic [TILES-1:0][7:0] next_advanced_q;
  logic [TILES-1:0] held_q;
  logic [TILES-1:0][7:0] read_address_q;
  logic [TILES-1:0] fetch_valid_q;
  logic [TILES-1:0] address_step;
  logic address_load;
  logic [TILES-1:0][7:0] address_held;
  logic [TILES-1:0][7:0] address_advanced;
  logic [TILES-1:0] enable_q;
  logic [GLOBAL_LANES-1:0] write_q;
  logic [TILES-1:0] pattern_select_q;
  logic [TILES-1:0] pattern_q;

  // run state
  assign end_in_fetch = (state_q == FETCH) && fetch_valid_q[0] && (lane0_op == OP_END);
  assign last_pass = stop_pending_q || final_pass_q;
  assign pass_done = dump_q && !hold;
  assign fetch_next = ((state_q == FETCH) && !end_in_fetch) || (pass_done && !last_pass);

  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (run_start) begin
          state_d = FETCH;
        end
      end
      FETCH: begin
        if (end_in_fetch && !hold) begin
          state_d = DRAIN;
        end
      end
      DRAIN: begin
        if (pass_done) begin
          state_d = last_pass ? IDLE : FETCH;
        end
      end
      default: state_d = IDLE;
    endcase
  end

  // The dump compares the pass number with PASSES as it stands in that cycle.
  // A PASSES write acts from the next cycle, so the compare is made one cycle
  // ahead with the written value.
  always_comb begin
    if (run_start) begin
      pass_next = '0;
    end else if (pass_done) begin
      pass_next = pass_q + 16'd1;
    end else begin
      pass_next = pass_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      stop_pending_q <= 1'b0;
      pass_q <= '0;
      final_pass_q <= 1'b0;
    end else begin
      state_q <= state_d;

      if (state_d == IDLE) begin
        stop_pending_q <= 1'b0;
      end else if (stop_request) begin
        stop_pending_q <= 1'b1;
      end

      pass_q <= pass_next;
      final_pass_q <= (pass_next == passes_next - 16'd1);
    end
  end

  // END through D, R, X, T, E and O, then the dump
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_in_decode_q <= 1'b0;
      end_in_read_q <= 1'b0;
      end_in_execute_q <= 1'b0;
      end_in_transfer_q <= 1'b0;
      end_in_exchange_q <= 1'b0;
      end_in_observe_q <= 1'b0;
      dump_q <= 1'b0;
    end else if (!hold) begin
      end_in_decode_q <= end_in_fetch;
      end_in_read_q <= end_in_decode_q;
      end_in_execute_q <= end_in_read_q;
      end_in_transfer_q <= end_in_execute_q;
      end_in_exchange_q <= end_in_transfer_q;
      end_in_observe_q <= end_in_exchange_q;
      dump_q <= end_in_observe_q;
    end
  end

  // Address registers per tile group. While stopped, the memory test and the
  // load port use them as well. Outside a hold pass_done equals dump_q, so
  // the advanced address needs no hold. Each group has its own copy of the
  // step condition, FETCH or the dump.
  assign dump_next = hold ? dump_q : end_in_observe_q;
  assign address_load = test_request || load_write || run_start;

  for (genvar t = 0; t < TILES; t++) begin : g_group
    logic group_clk;
    logic tile_valid_q;

    assign next_address[t] = held_q[t] ? next_held_q[t] : next_advanced_q[t];
    assign address_step[t] = step_q[t];

    always_comb begin
      if (test_request) begin
        address_held[t] = test_address;
      end else if (load_write) begin
        address_held[t] = load_address;
      end else if (run_start) begin
        address_held[t] = '0;
      end else begin
        address_held[t] = next_address[t];
      end
    end

    always_comb begin
      if (address_load) begin
        address_advanced[t] = address_held[t];
      end else if (end_in_fetch) begin
        address_advanced[t] = '0;
      end else if (address_step[t]) begin
        address_advanced[t] = next_address[t] + 8'd1;
      end else begin
        address_advanced[t] = next_address[t];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_q[t] <= 1'b0;
        step_q[t] <= 1'b0;
        next_held_q[t] <= '0;
        next_advanced_q[t] <= '0;
        enable_q[t] <= 1'b0;
      end else begin
        held_q[t] <= group_hold[t];
        step_q[t] <= (state_d == FETCH) || dump_next;
        next_held_q[t] <= address_held[t];
        next_advanced_q[t] <= address_advanced[t];
        enable_q[t] <= (state_d != IDLE) || test_request || load_write;
      end
    end

    // Word in F and its valid flags. The tile's flag is a copy beside the
    // group, since lane 0's SRAM lies at one end of the spine and the far
    // tiles at the other.
    clock_gate u_hold_gate (
      .clk(clk),
      .enable(!group_hold[t] || !rst_n),
      .test_enable(test_mode),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        read_address_q[t] <= '0;
        fetch_valid_q[t] <= 1'b0;
        tile_valid_q <= 1'b0;
      end else begin
        read_address_q[t] <= next_address[t];
        fetch_valid_q[t] <= fetch_next;
        tile_valid_q <= fetch_next;
      end
    end

    assign tile_valid[t] = tile_valid_q;

    // The SRAM registers its address, so the hold has to reach the pins in the
    // cycle it is raised.
    assign sram_address[t] = group_hold[t] ? read_address_q[t] : next_address[t];

    // The test pattern and its select reach every write data pin of the
    // group, so each group has its own copy beside its SRAMs.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pattern_select_q[t] <= 1'b0;
        pattern_q[t] <= 1'b0;
      end else begin
        pattern_select_q[t] <= test_request;
        pattern_q[t] <= test_pattern;
      end
    end
  end

  // write strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      for (int g = 0; g < GLOBAL_LANES; g++) begin
        write_q[g] <= (test_request && test_write) || (load_write && (load_pair == PAIR_BITS'(g / 2)));
      end
    end
  end

  assign sram_enable = enable_q;
  assign sram_write = write_q;
  assign pattern_select = pattern_select_q;
  assign pattern = pattern_q;
  assign instr_valid = fetch_valid_q;
  assign end_observe = end_in_observe_q;
  assign dump_pending = dump_q;
  assign running = (state_q != IDLE);
  assign stop_pending = stop_pending_q;
  assign pass_number = pass_q;

endmodule
