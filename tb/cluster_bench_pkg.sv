// Drivers, monitors, scoreboard and test cases of the cluster testbench
package cluster_bench_pkg;

  import husavik_pkg::*;
  import cluster_model_pkg::*;
  import netlist_pkg::*;
  import program_pkg::*;

  localparam real REGISTER_PERIOD_NS = 5.0;
  localparam real RESET_NS = 25.0;
  localparam int PORT_LOAD = 0;
  localparam int PORT_RESULT = 1;
  localparam int PORT_EAST_RX = 2;
  localparam int PORT_WEST_RX = 3;
  localparam int PORT_EAST_TX = 4;
  localparam int PORT_WEST_TX = 5;
  localparam int PORTS = 6;

  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_STOP = 32'h2;
  localparam logic [31:0] CTRL_MBIST = 32'h4;
  localparam logic [31:0] CTRL_CLEAR = 32'h8;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_MBIST_BUSY = 1;
  localparam int STATUS_MBIST_DONE = 2;
  localparam int STATUS_MBIST_PASS = 3;
  localparam int STATUS_ERROR = 4;
  localparam int STATUS_LINK_STALL = 5;
  localparam int STATUS_LINK_WAIT = 6;
  localparam int STATUS_LOAD_EMPTY = 7;
  localparam int STATUS_STOP_PENDING = 8;

  // clock edges, raised by the testbench module
  event core_rise;
  event core_fall;
  event register_rise;
  event register_fall;

  // rising edges seen with a reset pin low, and with it high again after a
  // reset, counted by the testbench module
  int core_low_edges = 0;
  int core_high_edges = 1000;
  int register_low_edges = 0;
  int register_high_edges = 1000;
  real core_release_stamp = 0.0;
  real register_release_stamp = 0.0;

  // Inputs change on falling edges and outputs are read there too, so a
  // transfer at a rising edge is known from the values of the falling edge
  // before it.
  class cluster_bench;

    virtual cluster_bus vif;
    real clock_period_ns;

    // reporting
    int errors = 0;
    int checks = 0;
    string test_name = "";

    // scoreboard
    cluster_model model;
    int pass_limit = 0;
    bit run_expected = 1'b0;
    logic [63:0] results_unchecked [$];
    logic [63:0] results_of_run [$];
    logic [63:0] transmit_unchecked [2][$];
    int results_matched = 0;
    int transmit_matched [2];
    int transfer_count [PORTS];

    // load port
    logic [127:0] load_pending [$];
    int load_gap_percent = 0;
    bit load_type_vector = 1'b0;
    int load_pair = 0;
    int load_address = 0;
    bit instruction_beats_dropped = 1'b0;
    bit load_withdraw = 1'b0;
    logic [127:0] vectors_accepted [$];
    bit stamp_load_beats = 1'b0;
    longint load_beat_cycles [$];

    // result port and links
    int result_ready_percent = 100;
    int transmit_ready_percent [2];
    int receive_gap_percent [2];
    logic [63:0] receive_pending [2][$];
    bit receive_withdraw = 1'b0;

    // streamed links, followed cycle by cycle from the first beat on
    bit stream_watch = 1'b0;
    bit stream_started;
    int stream_pushes_left;
    int stream_occupancy [2];
    bit stream_left_before [2];
    int stream_holds;
    int stream_cycles;
    int stream_beats [2];
    int stream_ready_cycles [2];
    int stream_mismatches;

    // reset windows
    int quiet_violations = 0;
    bit post_reset_beat = 1'b0;
    logic [127:0] post_reset_words;

    // register host
    real last_ack_time = 0.0;
    real last_capture_time = 0.0;
    bit register_traffic = 1'b0;
    bit register_traffic_done = 1'b1;

    function new(virtual cluster_bus bus, real period_ns);
      vif = bus;
      clock_period_ns = period_ns;
      model = new();
      foreach (transfer_count[i]) transfer_count[i] = 0;
      for (int d = 0; d < 2; d++) begin
        transmit_matched[d] = 0;
        transmit_ready_percent[d] = 100;
        receive_gap_percent[d] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR %0.3f ns [%s]: %s", $realtime, test_name, message);
    endfunction

    function void note_check(bit ok, string message);
      checks++;
      if (ok) $display("CHECK ok [%s]: %s", test_name, message);
      else fail(message);
    endfunction

    // Core cycle n starts at the n-th rising edge of clk, counted from 0. The
    // clock starts low, so edge n is at (n + 0.5) periods.
    function longint cycle_at(real time_ns);
      return longint'($floor(time_ns / clock_period_ns - 0.5));
    endfunction

    // The core carries out a register access in the cycle that starts at the
    // second clk edge after the capture edge (two synchronizer edges).
    function longint access_cycle();
      return cycle_at(last_capture_time) + 2;
    endfunction

    // scoreboard

    function bit advance_model();
      bit done;
      if (!run_expected || model.passes_done >= pass_limit) return 1'b0;
      done = model.run_pass();
      if (model.error != "") begin
        fail(model.error);
        model.error = "";
      end
      return done;
    endfunction

    function void compare_outputs();
      while (results_unchecked.size() > 0) begin
        logic [63:0] expected;
        logic [63:0] actual;
        if (model.result_expected.size() == 0 && !advance_model()) break;
        if (model.result_expected.size() == 0) break;
        expected = model.result_expected.pop_front();
        actual = results_unchecked.pop_front();
        if (actual !== expected) fail($sformatf("result beat %h, the model expects %h", actual, expected));
        else results_matched++;
      end
      for (int d = 0; d < 2; d++)
        while (transmit_unchecked[d].size() > 0) begin
          logic [63:0] expected;
          logic [63:0] actual;
          if (model.transmit_expected[d].size() == 0 && !advance_model()) break;
          if (model.transmit_expected[d].size() == 0) break;
          expected = model.transmit_expected[d].pop_front();
          actual = transmit_unchecked[d].pop_front();
          if (actual !== expected)
            fail($sformatf("%s transmit beat %h, the model expects %h", d ? "west" : "east", actual, expected));
          else
            transmit_matched[d]++;
        end
    endfunction

    // load port

    function void load_taken(logic [127:0] data);
      transfer_count[PORT_LOAD]++;
      if (stamp_load_beats) load_beat_cycles.push_back(cycle_at($realtime) - 1);
      if (load_type_vector) begin
        model.vector_queue.push_back(data);
        vectors_accepted.push_back(data);
      end else if (!instruction_beats_dropped) begin
        model.program_words[2*load_pair][load_address] = data[63:0];
        model.program_words[2*load_pair + 1][load_address] = data[127:64];
        load_address++;
        if (load_address == IMEM_DEPTH) begin
          load_address = 0;
          load_pair = (load_pair + 1) % (GLOBAL_LANES / 2);
        end
      end
    endfunction

    task load_driver();
      bit taken = 1'b0;
      forever begin
        @(core_fall);
        if (taken) load_taken(vif.load_data);
        if (load_withdraw) begin
          vif.load_valid = 1'b0;
          load_withdraw = 1'b0;
        end else if (taken || !vif.load_valid) begin
          if (load_pending.size() > 0 && $urandom_range(99) >= load_gap_percent) begin
            vif.load_valid = 1'b1;
            vif.load_data = load_pending.pop_front();
          end else if (vif.load_valid) begin
            vif.load_valid = 1'b0;
          end
        end
        taken = vif.load_valid && vif.load_ready;
      end
    endtask

    // result port

    task result_monitor();
      bit taken = 1'b0;
      bit ready;
      logic [63:0] data;
      forever begin
        @(core_fall);
        if (taken) begin
          transfer_count[PORT_RESULT]++;
          results_unchecked.push_back(data);
          results_of_run.push_back(data);
          compare_outputs();
        end
        ready = ($urandom_range(99) < result_ready_percent);
        if (vif.result_ready != ready) vif.result_ready = ready;
        taken = vif.result_valid && vif.result_ready;
        data = vif.result_data;
      end
    endtask

    // links

    task link_monitor();
      bit east_tx;
      bit west_tx;
      bit east_rx;
      bit west_rx;
      logic [63:0] east_tx_data, west_tx_data, east_rx_data, west_rx_data;
      bit ready;
      east_tx = 1'b0;
      west_tx = 1'b0;
      east_rx = 1'b0;
      west_rx = 1'b0;
      forever begin
        @(core_fall);
        if (east_tx) begin
          transfer_count[PORT_EAST_TX]++;
          transmit_unchecked[EAST].push_back(east_tx_data);
        end
        if (west_tx) begin
          transfer_count[PORT_WEST_TX]++;
          transmit_unchecked[WEST].push_back(west_tx_data);
        end
        if (east_rx) begin
          transfer_count[PORT_EAST_RX]++;
          model.receive_queue[EAST].push_back(east_rx_data);
        end
        if (west_rx) begin
          transfer_count[PORT_WEST_RX]++;
          model.receive_queue[WEST].push_back(west_rx_data);
        end
        compare_outputs();

        ready = ($urandom_range(99) < transmit_ready_percent[EAST]);
        if (vif.east_tx_ready_drive != ready) vif.east_tx_ready_drive = ready;
        ready = ($urandom_range(99) < transmit_ready_percent[WEST]);
        if (vif.west_tx_ready != ready) vif.west_tx_ready = ready;
        if (receive_withdraw) begin
          vif.east_rx_valid = 1'b0;
          if (!vif.loopback) vif.west_rx_valid_drive = 1'b0;
          receive_withdraw = 1'b0;
        end else if (east_rx || !vif.east_rx_valid) begin
          if (receive_pending[EAST].size() > 0 && $urandom_range(99) >= receive_gap_percent[EAST]) begin
            vif.east_rx_valid = 1'b1;
            vif.east_rx_data = receive_pending[EAST].pop_front();
          end else if (vif.east_rx_valid) begin
            vif.east_rx_valid = 1'b0;
          end
        end
        if ((west_rx && !vif.loopback) || !vif.west_rx_valid_drive) begin
          if (!vif.loopback && receive_pending[WEST].size() > 0 && $urandom_range(99) >= receive_gap_percent[WEST]) begin
            vif.west_rx_valid_drive = 1'b1;
            vif.west_rx_data_drive = receive_pending[WEST].pop_front();
          end else if (vif.west_rx_valid_drive) begin
            vif.west_rx_valid_drive = 1'b0;
          end
        end

        east_tx = vif.east_tx_valid && (vif.loopback ? vif.west_rx_ready : vif.east_tx_ready_drive);
        west_tx = vif.west_tx_valid && vif.west_tx_ready;
        if (stream_watch && !vif.loopback)
          stream_step('{vif.east_tx_valid, vif.west_tx_valid}, '{vif.east_tx_ready_drive, vif.west_tx_ready});
        east_rx = vif.east_rx_valid && vif.east_rx_ready;
        west_rx = (vif.loopback ? vif.east_tx_valid : vif.west_rx_valid_drive) && vif.west_rx_ready;
        east_tx_data = vif.east_tx_data;
        west_tx_data = vif.west_tx_data;
        east_rx_data = vif.east_rx_data;
        west_rx_data = vif.loopback ? vif.east_tx_data : vif.west_rx_data_drive;
      end
    endtask

    // The transmit hold condition in the cycle-level form of the
    // specification: a push waits while the queue's occupancy, counting a beat
    // that left in the cycle before as still there, is the queue's depth.
    function void stream_watch_start(int pushes);
      stream_watch = 1'b1;
      stream_started = 1'b0;
      stream_pushes_left = pushes;
      stream_holds = 0;
      stream_cycles = 0;
      stream_mismatches = 0;
      for (int d = 0; d < 2; d++) begin
        stream_occupancy[d] = 0;
        stream_left_before[d] = 1'b0;
        stream_beats[d] = 0;
        stream_ready_cycles[d] = 0;
      end
    endfunction

    function void stream_step(bit valid [2], bit ready [2]);
      bit full;
      if (!stream_watch) return;
      if (!stream_started) begin
        if (!valid[EAST] && !valid[WEST]) return;
        stream_started = 1'b1;
        stream_occupancy[EAST] = 1;
        stream_occupancy[WEST] = 1;
        stream_pushes_left--;
      end
      stream_cycles++;
      full = 1'b0;
      for (int d = 0; d < 2; d++) begin
        if (valid[d] != (stream_occupancy[d] > 0)) begin
          stream_mismatches++;
          if (stream_mismatches <= 3)
            fail($sformatf("streamed %s link: tx_valid %0d in cycle %0d of the stream, the hold rule gives %0d beats queued",
                           d ? "west" : "east", valid[d], stream_cycles, stream_occupancy[d]));
        end
        if (stream_occupancy[d] + stream_left_before[d] >= TX_DEPTH) full = 1'b1;
      end
      if (stream_pushes_left > 0 && full) stream_holds++;
      for (int d = 0; d < 2; d++) begin
        bit leaves = valid[d] && ready[d];
        stream_ready_cycles[d] += ready[d];
        stream_beats[d] += leaves;
        stream_occupancy[d] += ((stream_pushes_left > 0 && !full) ? 1 : 0) - (leaves ? 1 : 0);
        stream_left_before[d] = leaves;
      end
      if (stream_pushes_left > 0 && !full) stream_pushes_left--;
      if (stream_pushes_left == 0 && stream_occupancy[EAST] <= 0 && stream_occupancy[WEST] <= 0) stream_watch = 1'b0;
    endfunction

    // reset windows

    function void core_state_lost();
      // what left the cluster before the reset must be the model's beginning
      if (run_expected) begin
        while (model.passes_done < pass_limit && model.run_pass()) ;
        compare_outputs();
        model.error = "";
      end
      run_expected = 1'b0;
      model.reset_core();
      model.forget_banks();
      results_unchecked.delete();
      transmit_unchecked[EAST].delete();
      transmit_unchecked[WEST].delete();
      load_type_vector = 1'b0;
      load_pair = 0;
      load_address = 0;
    endfunction

    // Handshake outputs must be low from the third edge that samples a reset
    // pin low, where the internal reset is asserted. The core's state is
    // cleared at the fourth, and its readies may
    // rise again at the fourth edge after the release, the register side's
    // acknowledge at the third.
    task core_reset_watch();
      bit handled = 1'b0;
      forever begin
        @(core_fall);
        if (core_low_edges >= 1 && !handled && post_reset_beat && !load_withdraw) begin
          load_pending.delete();
          load_withdraw = 1'b1;
        end
        if (core_low_edges >= 4 && !handled) begin
          handled = 1'b1;
          core_state_lost();
          if (post_reset_beat) load_pending.push_back(post_reset_words);
        end
        if (core_low_edges == 0) handled = 1'b0;
      end
    endtask

    task quiet_check();
      forever begin
        @(core_fall);
        if (core_low_edges >= 3 && (vif.load_ready || vif.result_valid || vif.east_tx_valid || vif.west_tx_valid
                           || vif.east_rx_ready || vif.west_rx_ready)) begin
          quiet_violations++;
          if (quiet_violations <= 5)
            fail($sformatf("handshake output high while the core is in reset (load_ready %b result_valid %b tx %b%b rx_ready %b%b)",
                           vif.load_ready, vif.result_valid, vif.east_tx_valid, vif.west_tx_valid,
                           vif.east_rx_ready, vif.west_rx_ready));
        end
      end
    endtask

    task register_check();
      logic ack_before = 1'b0;
      forever begin
        @(register_fall);
        if (register_low_edges >= 3 && vif.reg_ack) begin
          quiet_violations++;
          if (quiet_violations <= 5) fail("reg_ack high while the register side is in reset");
        end
        if (register_low_edges == 0 && vif.reg_ack && !ack_before && !vif.reg_req)
          fail("reg_ack rose without a request");
        ack_before = vif.reg_ack;
      end
    endtask

    task start_processes();
      fork
        load_driver();
        result_monitor();
        link_monitor();
        core_reset_watch();
        quiet_check();
        register_check();
      join_none
    endtask

    // register host

    task register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit completed);
      int waited;
      completed = 1'b0;
      read_data = '0;
      @(register_fall);
      vif.reg_addr = address;
      vif.reg_write = write;
      vif.reg_wdata = data;
      vif.reg_req = 1'b1;

      // captured at the next rising edge when the port is idle
      last_capture_time = $realtime + REGISTER_PERIOD_NS / 2.0;
      waited = 0;
      do begin
        @(register_fall);
        waited++;
        if (!vif.reg_rst_n) begin
          vif.reg_req = 1'b0;
          return;
        end
      end while (!vif.reg_ack && waited < 2000);
      if (!vif.reg_ack) begin
        fail($sformatf("no acknowledge for the access to 0x%03h", address));
        vif.reg_req = 1'b0;
        return;
      end
      last_ack_time = $realtime;
      read_data = vif.reg_rdata;
      vif.reg_req = 1'b0;
      waited = 0;
      do begin
        @(register_fall);
        waited++;
      end while (vif.reg_ack && vif.reg_rst_n && waited < 2000);
      if (vif.reg_ack) fail($sformatf("reg_ack stays high after the access to 0x%03h", address));
      completed = 1'b1;
    endtask

    task write_register(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      bit completed;
      register_access(1'b1, address, data, ignored, completed);
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] data);
      bit completed;
      register_access(1'b0, address, '0, data, completed);
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                         input string name);
      logic [31:0] data;
      read_register(address, data);
      note_check((data & mask) == (value & mask),
                 $sformatf("%s reads 0x%08h (mask 0x%08h, expected 0x%08h)", name, data, mask, value));
    endtask

    task wait_status(input int bit_index, input bit level, input int timeout_reads, output bit reached);
      logic [31:0] status;
      reached = 1'b0;
      for (int i = 0; i < timeout_reads; i++) begin
        read_register(REG_STATUS, status);
        if (status[bit_index] == level) begin
          reached = 1'b1;
          return;
        end
      end
    endtask

    // resets

    task pulse_reset(input bit core, input bit register, input real length_ns);
      if (core) vif.rst_n = 1'b0;
      if (register) vif.reg_rst_n = 1'b0;
      #(length_ns);
      if (core) vif.rst_n = 1'b1;
      if (register) vif.reg_rst_n = 1'b1;
    endtask

    task settle_core();
      repeat (6) @(core_rise);
    endtask

    // empties every queue of the cluster and of the drivers with a core reset
    task flush_core();
      load_pending.delete();
      load_withdraw = 1'b1;
      receive_pending[EAST].delete();
      receive_pending[WEST].delete();
      receive_withdraw = 1'b1;
      pulse_reset(1'b1, 1'b0, RESET_NS);
      settle_core();
    endtask

    task power_on();
      vif.rst_n = 1'b0;
      vif.reg_rst_n = 1'b0;
      #(RESET_NS);
      vif.rst_n = 1'b1;
      vif.reg_rst_n = 1'b1;
      repeat (4) @(register_rise);
    endtask

    // program loading

    task wait_load_idle();
      int waited = 0;
      while ((load_pending.size() > 0 || vif.load_valid) && waited < 20000) begin
        @(core_rise);
        waited++;
      end
      if (waited >= 20000) fail("the load port did not take the pending beats");
    endtask

    task wait_load_empty();
      bit reached;
      wait_load_idle();
      wait_status(STATUS_LOAD_EMPTY, 1'b1, 50, reached);
      if (!reached) fail("LOAD_EMPTY did not rise");
    endtask

    task set_load_pointer(input bit vector, input int pair, input int address);
      wait_load_idle();
      repeat (2) @(core_rise);
      write_register(REG_LOAD_PTR, {vector, 18'h0, 5'(pair), 8'(address)});
      load_type_vector = vector;
      load_pair = pair;
      load_address = address;
    endtask

    // A pointer write costs about as much as 30 beats, so a program of up to
    // 200 words loads faster pair by pair than as a whole image.
    task load_program(input program_builder image, input int length);
      if (length > 200) begin
        set_load_pointer(1'b0, 0, 0);
        for (int p = 0; p < GLOBAL_LANES / 2; p++)
          for (int a = 0; a < IMEM_DEPTH; a++)
            load_pending.push_back({image.words[2*p + 1][a], image.words[2*p][a]});
      end else begin
        for (int p = 0; p < GLOBAL_LANES / 2; p++) begin
          set_load_pointer(1'b0, p, 0);
          for (int a = 0; a < length; a++)
            load_pending.push_back({image.words[2*p + 1][a], image.words[2*p][a]});
        end
      end
      wait_load_empty();
    endtask

    task vector_mode();
      set_load_pointer(1'b1, 0, 0);
    endtask

    function void queue_vectors(int count);
      for (int i = 0; i < count; i++)
        load_pending.push_back({$urandom, $urandom, $urandom, $urandom});
    endfunction

    function void queue_receive(int direction, int count);
      for (int i = 0; i < count; i++)
        receive_pending[direction].push_back({$urandom, $urandom});
    endfunction

    // runs

    task start_run(input int passes);
      write_register(REG_PASSES, passes);
      model.start_run();
      pass_limit = (passes == 0) ? 65536 : passes;
      results_of_run.delete();
      run_expected = 1'b1;
      write_register(REG_CTRL, CTRL_RUN);
    endtask

    task wait_stopped(input int timeout_reads, input string what);
      bit reached;
      logic [31:0] status;
      wait_status(STATUS_RUNNING, 1'b0, timeout_reads, reached);
      if (!reached) begin
        read_register(REG_STATUS, status);
        fail($sformatf("%s: the run did not end (STATUS 0x%03h, the model holds %0d vector and %0d/%0d receive beats, %0d beats wait at the load port)",
                       what, status, model.vector_queue.size(), model.receive_queue[EAST].size(),
                       model.receive_queue[WEST].size(), load_pending.size()));
      end
    endtask

    // Waits for the run to end, brings the model to the same pass count and
    // checks that every beat the model expects has left the cluster.
    task finish_run(input string what);
      logic [31:0] done;
      int waited;
      wait_stopped(400, what);
      read_register(REG_PASS_DONE, done);
      if (done > pass_limit) fail($sformatf("%s: PASS_DONE %0d is more than the %0d passes asked for", what, done, pass_limit));
      while (model.passes_done < int'(done)) begin
        if (!model.run_pass()) begin
          fail($sformatf("%s: the model starves in pass %0d (%s)", what, model.passes_done, model.error));
          break;
        end
      end
      waited = 0;
      while ((model.result_expected.size() > 0 || model.transmit_expected[EAST].size() > 0
              || model.transmit_expected[WEST].size() > 0) && waited < 20000) begin
        @(core_rise);
        waited++;
      end
      repeat (20) @(core_rise);
      compare_outputs();
      note_check(model.result_expected.size() == 0 && results_unchecked.size() == 0,
                 $sformatf("%s: %0d passes, result beats match the model (%0d left over, %0d missing)",
                           what, done, results_unchecked.size(), model.result_expected.size()));
      for (int d = 0; d < 2; d++)
        note_check(model.transmit_expected[d].size() == 0 && transmit_unchecked[d].size() == 0,
                   $sformatf("%s: %s link beats match the model (%0d left over, %0d missing)", what,
                             d ? "west" : "east", transmit_unchecked[d].size(), model.transmit_expected[d].size()));
      run_expected = 1'b0;
    endtask

    task expect_error(input bit expected, input string what);
      logic [31:0] status;
      read_register(REG_STATUS, status);
      note_check(status[STATUS_ERROR] == expected, $sformatf("%s: ERROR is %0d", what, status[STATUS_ERROR]));
    endtask

    task clear_error();
      write_register(REG_CTRL, CTRL_CLEAR);
    endtask

    function void idle_streams();
      load_gap_percent = 0;
      result_ready_percent = 100;
      transmit_ready_percent[EAST] = 100;
      transmit_ready_percent[WEST] = 100;
      receive_gap_percent[EAST] = 0;
      receive_gap_percent[WEST] = 0;
    endfunction

    // Vectors and receive beats for the passes of a run, less what the queues
    // still hold from the run before.
    task feed_run(input program_builder image, input int passes);
      int need;
      image.count_queue_use();
      vector_mode();
      need = image.vector_pops * passes + image.vector_tail - model.vector_queue.size();
      queue_vectors(need > 0 ? need : 0);
      need = image.receive_pops[EAST] * passes + image.receive_tail[EAST] - model.receive_queue[EAST].size()
             - receive_pending[EAST].size() - (vif.east_rx_valid ? 1 : 0);
      queue_receive(EAST, need > 0 ? need : 0);
      if (!vif.loopback) begin
        need = image.receive_pops[WEST] * passes + image.receive_tail[WEST] - model.receive_queue[WEST].size()
               - receive_pending[WEST].size() - (vif.west_rx_valid_drive ? 1 : 0);
        queue_receive(WEST, need > 0 ? need : 0);
      end
    endtask

    task run_program(input program_builder image, input int passes, input string what);
      feed_run(image, passes);
      start_run(passes);
      finish_run(what);
      expect_error(1'b0, what);
    endtask

    // A random program of the given length with queue traffic and the END word.
    function program_builder random_program(int length, int vector_every, int receive_every,
                                            int send_every, int max_bank_reads);
      program_builder image = new();
      image.max_bank_reads = max_bank_reads;
      image.end_address = length - 1;
      image.random_body(0, length - 1);
      for (int a = 1; a < length; a++) begin
        if (vector_every > 0 && a % vector_every == 0) begin
          image.set_select(2*$urandom_range(TILES - 1), a, XSEL_VECTOR_BASE + $urandom_range(3));
          image.set_select(2*$urandom_range(TILES - 1) + 1, a, XSEL_VECTOR_BASE + $urandom_range(3));
          image.pop_vector(a);
        end
        if (receive_every > 0 && a % receive_every == 1) begin
          image.set_select(2*$urandom_range(TILES - 1), a, XSEL_LINK_BASE + $urandom_range(1));
          image.pop_receive(EAST, a);
          image.observe(1, a, XSEL_LINK_BASE + 2 + $urandom_range(1), $urandom_range(GLOBAL_LANES - 1));
          image.pop_receive(WEST, a);
        end
        if (send_every > 0 && a % send_every == 2 % send_every) begin
          image.send(EAST, a, $urandom_range(GLOBAL_LANES - 1), ($urandom_range(3) == 0) ? XSEL_NONE : $urandom_range(GLOBAL_LANES - 1));
          image.send(WEST, a, $urandom_range(GLOBAL_LANES - 1), $urandom_range(GLOBAL_LANES - 1));
        end
      end
      image.finish(length - 1);
      return image;
    endfunction

    `include "cluster_tb_tests.svh"

    task run_test(string test);
      test_name = test;
      start_processes();
      power_on();
      check_sram_instances();
      case (test)
        "throughput": test_throughput();
        "peak": test_peak();
        "mbist": test_mbist();
        "register": test_register();
        "load": test_load();
        "link": test_link();
        "observe": test_observe();
        "conflict": test_conflict();
        "force": test_force();
        "counter_wrap": test_counter_wrap();
        "reset_core": test_reset(1'b1, 1'b0);
        "reset_register": test_reset(1'b0, 1'b1);
        "reset_both": test_reset(1'b1, 1'b1);
        default: fail($sformatf("unknown test %s", test));
      endcase
      test_name = test;
      $display("SUMMARY %s: %0d checks, %0d errors", test, checks, errors);
    endtask

  endclass

endpackage
