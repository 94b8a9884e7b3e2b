// Core side of the register port and the register map. The request level
// from the register clock domain passes a two-flop synchronizer, the access is
// carried out in one cycle against the held address and data, and the
// acknowledge stays high until the request falls. Commands, the FORCE writes
// onto the tiles' configuration bus and the run counters are kept here.
module control_registers
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [TILES-1:0] tile_rst_n,
  input  logic test_mode,

  // register port bridge
  input  logic request,
  input  logic request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic [31:0] read_data,

  // commands
  output logic run_start,
  output logic stop_request,
  output logic mbist_start,
  output logic command_start,
  output logic clear,

  // settings
  output logic [15:0] passes_next,
  output logic [1:0] pair_enable,
  output logic [1:0] pair_enable_next,
  output logic pointer_write,
  input  logic [31:0] load_pointer,

  // status
  input  logic running,
  input  logic stop_pending,
  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic mbist_pass,
  input  logic [GLOBAL_LANES-1:0] mbist_fail,
  input  logic load_pending,
  input  logic beat_error,
  input  logic link_stall,
  input  logic link_wait,
  input  logic hold,
  input  logic conflict,
  input  logic pass_done,

  // tile configuration bus
  output logic [TILES-1:0] cfg_valid,
  output logic [TILES-1:0][4:0] cfg_addr,
  output logic [TILES-1:0][31:0] cfg_data
);

  logic request_seen;
  logic acknowledge_q;
  logic access;
  logic write_access;
  logic ctrl_write;
  logic force_write;
  logic force_load_q;
  logic command_allowed;
  logic command_refused;
  logic error_q;
  logic [15:0] passes_q;
  logic [1:0] pair_enable_q;
  logic [2:0] count_up;
  logic [2:0][15:0] count_low_q;
  logic [2:0][15:0] count_high_q;
  logic [2:0] low_full_q;
  logic [16:0] pass_done_q;
  logic [TILES-1:0] cfg_valid_q;
  logic [TILES-1:0][4:0] cfg_addr_q;
  logic [TILES-1:0][31:0] cfg_data_q;
  logic [31:0] read_data_q;
  logic [31:0] read_value;
  logic [31:0] status;
  logic [63:0] fail_bits;

  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_seen)
  );

  // access
  assign access = request_seen && !acknowledge_q;
  assign write_access = access && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (access) begin
      acknowledge_q <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_q <= 1'b0;
    end
  end

  // commands
  assign ctrl_write = write_access && (request_address == REG_CTRL);
  assign command_allowed = !running && !mbist_busy && !load_pending && !(request_data[0] && request_data[2]);
  assign run_start = ctrl_write && request_data[0] && command_allowed;
  assign mbist_start = ctrl_write && request_data[2] && command_allowed;
  assign command_start = run_start || mbist_start;
  assign command_refused = ctrl_write && (request_data[0] || request_data[2]) && !command_allowed;
  assign stop_request = ctrl_write && request_data[1] && running;
  assign clear = ctrl_write && request_data[3];
  assign force_write = write_access && (request_address[11:8] == REG_FORCE_BASE[11:8]);
  assign pointer_write = write_access && (request_address == REG_LOAD_PTR);

  // CLEAR acts first, so an error raised in the same cycle stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= (error_q && !clear) || command_refused || (force_write && running) || beat_error;
    end
  end

  // settings
  assign pair_enable_next = (write_access && (request_address == REG_OBS_CTRL)) ? request_data[1:0] : pair_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes_q <= '0;
      pair_enable_q <= 2'b11;
    end else begin
      passes_q <= passes_next;
      pair_enable_q <= pair_enable_next;
    end
  end

  // run counters
  // Each cycle counter is two halves. The upper half steps on a flag that
  // tells, from the last edge, that the lower half is all ones, so that no
  // carry runs through all 32 bits in one cycle. The count is exact. Each
  // counter has a clock gate that its count condition opens.
  assign count_up = {running && conflict, running && hold, running};

  for (genvar c = 0; c < 3; c++) begin : g_count
    logic count_clk;

    clock_gate u_count_gate (
      .clk(clk),
      .enable(count_up[c] || run_start || !rst_n),
      .test_enable(test_mode),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || run_start) begin
        count_low_q[c] <= '0;
        count_high_q[c] <= '0;
        low_full_q[c] <= 1'b0;
      end else begin
        count_low_q[c] <= count_low_q[c] + 16'd1;
        low_full_q[c] <= (count_low_q[c] == 16'hFFFE);
        if (low_full_q[c]) begin
          count_high_q[c] <= count_high_q[c] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      pass_done_q <= '0;
    end else if (pass_done) begin
      pass_done_q <= pass_done_q + 17'd1;
    end
  end

  // FORCE writes to the tiles
  // Each tile has its own copy of the bus registers, placed beside its pins,
  // since one set could not reach all eight tiles within their input budget.
  // The copies load one cycle after the access, from a registered strobe, so
  // that the access decode does not have to reach across the die. The
  // address and data are still held then, because the register side keeps
  // them until it has seen the acknowledge through its synchronizer. Each
  // copy takes its tile's reset, which keeps the cluster's reset off the far
  // ends of the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_load_q <= 1'b0;
    end else begin
      force_load_q <= force_write && !running;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_cfg
    always_ff @(posedge clk) begin
      if (!tile_rst_n[t]) begin
        cfg_valid_q[t] <= 1'b0;
        cfg_addr_q[t] <= '0;
        cfg_data_q[t] <= '0;
      end else begin
        cfg_valid_q[t] <= force_load_q && (request_address[7:5] == 3'(t));
        if (force_load_q) begin
          cfg_addr_q[t] <= request_address[4:0];
          cfg_data_q[t] <= request_data;
        end
      end
    end
  end

  // read data
  assign fail_bits = 64'(mbist_fail);
  assign status = {23'd0, stop_pending, !load_pending, link_wait, link_stall, error_q,
                   mbist_pass, mbist_done, mbist_busy, running};

  always_comb begin
    read_value = '0;
    case (request_address)
      REG_STATUS: read_value = status;
      REG_PASSES: read_value = {16'd0, passes_q};
      REG_LOAD_PTR: read_value = load_pointer;
      REG_OBS_CTRL: read_value = {30'd0, pair_enable_q};
      REG_MBIST_FAIL: read_value = fail_bits[31:0];
      REG_MBIST_FAIL_HIGH: read_value = fail_bits[63:32];
      REG_RUN_CYCLES: read_value = {count_high_q[0], count_low_q[0]};
      REG_HOLD_CYCLES: read_value = {count_high_q[1], count_low_q[1]};
      REG_CONFLICT_CYCLES: read_value = {count_high_q[2], count_low_q[2]};
      REG_PASS_DONE: read_value = {15'd0, pass_done_q};
      default: read_value = '0;
    endcase
  end

  // The read data register has no reset. Its value must survive a core reset
  // that falls between the acknowledge and its capture on the register side.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data_q <= request_write ? 32'd0 : read_value;
    end
  end

  assign acknowledge = acknowledge_q;
  assign read_data = read_data_q;
  assign passes_next = (write_access && (request_address == REG_PASSES)) ? request_data[15:0] : passes_q;
  assign pair_enable = pair_enable_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;

endmodule
