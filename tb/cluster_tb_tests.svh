// Test cases of the cluster testbench, included into cluster_bench

  logic [79:0] program_file [];
  logic [79:0] netlist_file [];

  // hex rows of a generated case file; lines starting with // are comments
  function void read_hex(string path, int rows, ref logic [79:0] data []);
    int file;
    string line;
    int row = 0;
    data = new[rows];
    foreach (data[i]) data[i] = '0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while (!$feof(file) && row < rows) begin
      logic [79:0] value;
      if ($fgets(line, file) == 0) break;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) == 1) begin
        data[row] = value;
        row++;
      end
    end
    $fclose(file);
  endfunction

  task check_sram_instances();
    bit ok = 1'b1;
    for (int g = 0; g < GLOBAL_LANES; g++)
      if (sram_fault_pkg::instances_seen[g] != 1) ok = 1'b0;
    note_check(ok, $sformatf("each of the %0d SRAM instances carries its own lane number in its name", GLOBAL_LANES));
  endtask

  function program_builder image_from_file();
    program_builder image = new();
    image.end_address = -1;
    for (int g = 0; g < GLOBAL_LANES; g++)
      for (int a = 0; a < IMEM_DEPTH; a++)
        image.words[g][a] = program_file[g*IMEM_DEPTH + a][63:0];
    for (int a = 0; a < IMEM_DEPTH && image.end_address < 0; a++)
      if (image.words[0][a][OP_HI:OP_LO] == OP_END) image.end_address = a;
    image.count_queue_use();
    return image;
  endfunction

  // Counters after a run, against the model: conflict cycles exactly, the others
  // as bounds, since holds from the queues depend on the host's timing.
  task check_counters(input string what);
    logic [31:0] run_cycles, hold_cycles, conflict_cycles, passes_done;
    read_register(REG_RUN_CYCLES, run_cycles);
    read_register(REG_HOLD_CYCLES, hold_cycles);
    read_register(REG_CONFLICT_CYCLES, conflict_cycles);
    read_register(REG_PASS_DONE, passes_done);
    note_check(conflict_cycles == model.conflict_cycles,
               $sformatf("%s: CONFLICT_CYCLES %0d, the model counts %0d", what, conflict_cycles, model.conflict_cycles));
    note_check(hold_cycles >= conflict_cycles, $sformatf("%s: HOLD_CYCLES %0d covers the conflicts", what, hold_cycles));
    note_check(run_cycles == 1 + model.passes_done * (model.words_in_pass + DRAIN_CYCLES) + hold_cycles,
               $sformatf("%s: RUN_CYCLES %0d is 1 + %0d x (%0d words + %0d) + HOLD_CYCLES %0d", what, run_cycles,
                         model.passes_done, model.words_in_pass, DRAIN_CYCLES, hold_cycles));
    note_check(passes_done == model.passes_done, $sformatf("%s: PASS_DONE %0d", what, passes_done));
  endtask

  // throughput workload

  task test_throughput();
    program_builder image;
    netlist_reference netlist = new();
    logic [31:0] primary [];
    logic [31:0] detect [2];
    logic [31:0] run_cycles, hold_cycles, conflict_cycles;
    int passes = 3;
    int beats;
    int fewest;
    real share;

    read_hex("tests/cases/throughput_program.hex", GLOBAL_LANES*IMEM_DEPTH, program_file);
    read_hex("tests/cases/throughput_netlist.hex", MAX_NODES, netlist_file);
    netlist.load(netlist_file, MAX_NODES);
    image = image_from_file();
    note_check(netlist.gates > 0 && image.end_address == netlist.end_address,
               $sformatf("workload read: %0d gates, %0d inputs, END at %0d", netlist.gates, netlist.inputs, image.end_address));
    if (netlist.gates == 0 || image.end_address < 0) return;

    load_program(image, IMEM_DEPTH);
    vector_mode();
    idle_streams();
    beats = netlist.inputs / 4;
    note_check(beats == image.vector_pops, $sformatf("the program pops %0d vector beats per pass", image.vector_pops));
    queue_vectors(beats * passes);
    start_run(passes);
    finish_run("throughput");
    expect_error(1'b0, "throughput");
    check_counters("throughput");

    // the same beats from the netlist itself
    primary = new[netlist.inputs];
    for (int pass = 0; pass < passes; pass++) begin
      for (int b = 0; b < beats; b++)
        for (int i = 0; i < 4; i++)
          primary[4*b + i] = vectors_accepted[pass*beats + b][32*i +: 32];
      netlist.evaluate(primary, detect);
      for (int p = 0; p < 2; p++) begin
        int index = 2*pass + p;
        logic [63:0] beat = (index < results_of_run.size()) ? results_of_run[index] : 64'hx;
        note_check(index < results_of_run.size() && beat[31:0] == detect[p] && beat[48] == p && beat[47:32] == pass,
                   $sformatf("pass %0d pair %0d detect mask %h, the netlist gives %h", pass, p, beat[31:0], detect[p]));
      end
    end

    // issue share of the busiest-idle lane over all run cycles
    read_register(REG_RUN_CYCLES, run_cycles);
    read_register(REG_HOLD_CYCLES, hold_cycles);
    read_register(REG_CONFLICT_CYCLES, conflict_cycles);
    fewest = model.issued[0];
    for (int g = 1; g < GLOBAL_LANES; g++) if (model.issued[g] < fewest) fewest = model.issued[g];
    share = (run_cycles == 0) ? 0.0 : 100.0 * fewest / run_cycles;
    $display("NOTE throughput: %0d words, %0d run cycles, %0d hold, %0d conflict, fewest issues %0d",
             model.words_in_pass, run_cycles, hold_cycles, conflict_cycles, fewest);
    $display("FIGURE lane_issue_min_pct %0.2f", share);
    note_check(share >= 85.0, $sformatf("every lane issues in at least 85%% of the run cycles (%0.2f%%)", share));
  endtask

  // peak power workload

  task test_peak();
    program_builder image;
    logic [31:0] run_cycles, hold_cycles, conflict_cycles;
    int passes = 2;
    real start_ns, end_ns;
    bit reached;

    read_hex("tests/cases/peak_program.hex", GLOBAL_LANES*IMEM_DEPTH, program_file);
    image = image_from_file();
    note_check(image.end_address > 0, $sformatf("peak program read, END at %0d", image.end_address));
    if (image.end_address <= 0) return;
    load_program(image, IMEM_DEPTH);
    idle_streams();
    feed_run(image, passes);
    repeat (8) @(core_rise);
    start_ns = $realtime;
    start_run(passes);
    wait_status(STATUS_RUNNING, 1'b0, 400, reached);
    end_ns = $realtime;
    finish_run("peak");
    expect_error(1'b0, "peak");
    read_register(REG_RUN_CYCLES, run_cycles);
    read_register(REG_HOLD_CYCLES, hold_cycles);
    read_register(REG_CONFLICT_CYCLES, conflict_cycles);
    note_check(conflict_cycles == 0, $sformatf("peak: no word needs a second R cycle (%0d)", conflict_cycles));
    note_check(hold_cycles * 50 <= run_cycles,
               $sformatf("peak: the cluster holds in %0d of %0d run cycles", hold_cycles, run_cycles));
    $display("FIGURE peak_issue_pct %0.2f", 100.0 * passes * (image.end_address + 1) / run_cycles);
    $display("FIGURE peak_start_ns %0.1f", start_ns);
    $display("FIGURE peak_end_ns %0.1f", end_ns);
  endtask

  // memory BIST

  task read_fail_bits(output logic [63:0] failed);
    logic [31:0] low, high;
    read_register(REG_MBIST_FAIL, low);
    read_register(REG_MBIST_FAIL_HIGH, high);
    failed = {high, low};
  endtask

  task run_mbist(input string what, output logic [31:0] status, output logic [63:0] failed);
    bit reached;
    write_register(REG_CTRL, CTRL_MBIST);
    wait_status(STATUS_MBIST_DONE, 1'b1, 200, reached);
    if (!reached) fail($sformatf("%s: MBIST_DONE did not rise", what));
    read_register(REG_STATUS, status);
    read_fail_bits(failed);
    model.clear_program();
  endtask

  // MBIST_BUSY is high from the cycle after the accepted command. Instruction
  // beats sent in every cycle around its fall are dropped while it is high and
  // taken after, so the first beat taken gives the cycle in which it fell. The
  // command's own cycle follows from the register port's capture edge.
  task measure_mbist(output logic [31:0] status, output logic [63:0] failed);
    longint started;
    longint first_taken;
    logic [31:0] pointer;
    int beats = 64;
    int taken;
    bit contiguous = 1'b1;
    bit reached;

    set_load_pointer(1'b0, 0, 0);
    repeat (4) @(register_rise);
    write_register(REG_CTRL, CTRL_MBIST);
    started = access_cycle();
    read_register(REG_STATUS, status);
    note_check(status[STATUS_MBIST_BUSY] && !status[STATUS_MBIST_DONE] && !status[STATUS_MBIST_PASS],
               $sformatf("MBIST_BUSY high and DONE and PASS clear while MBIST runs (STATUS 0x%03h)", status));

    while (cycle_at($realtime) < started + MBIST_BUSY_CYCLES - beats / 2) @(core_rise);
    @(core_fall);
    load_beat_cycles.delete();
    stamp_load_beats = 1'b1;
    instruction_beats_dropped = 1'b1;
    for (int i = 0; i < beats; i++) load_pending.push_back({$urandom, $urandom, $urandom, $urandom});
    wait_load_idle();
    repeat (2) @(core_fall);
    stamp_load_beats = 1'b0;
    instruction_beats_dropped = 1'b0;

    wait_status(STATUS_MBIST_DONE, 1'b1, 50, reached);
    if (!reached) fail("measured MBIST: MBIST_DONE did not rise");
    read_register(REG_STATUS, status);
    read_fail_bits(failed);
    read_register(REG_LOAD_PTR, pointer);
    model.clear_program();

    for (int i = 1; i < load_beat_cycles.size(); i++)
      if (load_beat_cycles[i] != load_beat_cycles[i - 1] + 1) contiguous = 1'b0;
    taken = pointer[7:0];
    note_check(contiguous && load_beat_cycles.size() == beats && taken > 0 && taken < beats,
               $sformatf("instruction beats in %0d consecutive cycles, %0d taken after MBIST", load_beat_cycles.size(), taken));
    if (load_beat_cycles.size() == beats && taken > 0) begin
      first_taken = load_beat_cycles[beats - taken];
      note_check(first_taken - started - 1 == MBIST_BUSY_CYCLES,
                 $sformatf("MBIST_BUSY is high for %0d cycles after the command's cycle (%0d expected)",
                           first_taken - started - 1, MBIST_BUSY_CYCLES));
    end
  endtask

  task test_mbist();
    logic [31:0] status;
    logic [63:0] failed;
    program_builder image;
    logic [31:0] earlier;
    int lane;
    bit reached;

    // clean memories, with the length of MBIST_BUSY measured
    measure_mbist(status, failed);
    note_check(status[STATUS_MBIST_PASS] && status[STATUS_MBIST_DONE] && !status[STATUS_MBIST_BUSY],
               $sformatf("clean MBIST passes (STATUS 0x%03h)", status));
    note_check(failed == 0, $sformatf("clean MBIST fail bits 0x%016h", failed));
    clear_error();

    // MBIST leaves zero words, which move lane 0's result through the exchange
    image = new();
    image.words[0][0] = program_builder::nop_word();
    image.words[0][0][OP_HI:OP_LO] = OP_END;
    set_load_pointer(1'b0, 0, 0);
    load_pending.push_back({64'h0, image.words[0][0]});
    wait_load_empty();
    run_program(image, 2, "program of zero words after MBIST");

    // one stuck bit in one word of the last SRAM
    lane = GLOBAL_LANES - 1;
    sram_fault_pkg::target_lane = lane;
    sram_fault_pkg::target_bit = $urandom_range(63);
    sram_fault_pkg::stuck_value = $urandom_range(1);
    sram_fault_pkg::target_address = $urandom_range(255);
    sram_fault_pkg::armed = 1'b1;
    run_mbist("faulty", status, failed);
    sram_fault_pkg::armed = 1'b0;
    note_check(status[STATUS_MBIST_DONE] && !status[STATUS_MBIST_PASS],
               $sformatf("MBIST fails with bit %0d of SRAM %0d stuck at %0d (STATUS 0x%03h)",
                         sram_fault_pkg::target_bit, lane, sram_fault_pkg::stuck_value, status));
    note_check(failed == (64'h1 << lane), $sformatf("MBIST fail bits 0x%016h name SRAM %0d alone", failed, lane));

    // A stuck bit seen only by the last read, r0 of address 255 in the final
    // up(r0) element: MBIST_PASS must include that compare.
    lane = $urandom_range(GLOBAL_LANES - 1);
    sram_fault_pkg::target_lane = lane;
    sram_fault_pkg::target_bit = $urandom_range(63);
    sram_fault_pkg::stuck_value = 1'b1;
    sram_fault_pkg::target_address = IMEM_DEPTH - 1;
    write_register(REG_CTRL, CTRL_MBIST);
    begin
      longint started = access_cycle();
      int early = 0;
      int late = 0;
      while (cycle_at($realtime) < started + MBIST_OPERATIONS - 300) @(core_rise);
      sram_fault_pkg::armed = 1'b1;

      // The last read leaves the SRAM two cycles after it is issued, so no fail
      // bit can show before then, and every one shows once MBIST_PASS is final.
      reached = 1'b0;
      for (int i = 0; i < 100 && !reached; i++) begin
        logic [31:0] bits;
        longint offset;
        read_register((lane < 32) ? REG_MBIST_FAIL : REG_MBIST_FAIL_HIGH, bits);
        offset = access_cycle() - started;
        if (offset <= MBIST_OPERATIONS + 1 + MBIST_FAIL_READ_LAG && bits != 0) early++;
        if (offset > MBIST_BUSY_CYCLES + MBIST_FAIL_READ_LAG && bits != 32'h1 << (lane % 32)) late++;
        read_register(REG_STATUS, status);
        reached = status[STATUS_MBIST_DONE];
      end
      note_check(early == 0 && late == 0,
                 $sformatf("last-read fault: fail bits clear before the last read and set after MBIST (%0d and %0d reads wrong)",
                           early, late));
    end
    sram_fault_pkg::armed = 1'b0;
    if (!reached) fail("last-read fault: MBIST_DONE did not rise");
    read_register(REG_STATUS, status);
    read_fail_bits(failed);
    model.clear_program();
    note_check(status[STATUS_MBIST_DONE] && !status[STATUS_MBIST_PASS] && !status[STATUS_MBIST_BUSY],
               $sformatf("MBIST fails with bit %0d of SRAM %0d stuck at 1 in the last read alone (STATUS 0x%03h)",
                         sram_fault_pkg::target_bit, lane, status));
    note_check(failed == (64'h1 << lane), $sformatf("last-read fault: fail bits 0x%016h name SRAM %0d alone", failed, lane));

    // MBIST during a run is refused and leaves the run alone
    image = random_program(24, 0, 0, 3, 2);
    load_program(image, 24);
    idle_streams();
    start_run(0);
    repeat (100) @(core_rise);
    write_register(REG_CTRL, CTRL_MBIST);
    read_register(REG_STATUS, status);
    note_check(status[STATUS_ERROR] && status[STATUS_RUNNING] && !status[STATUS_MBIST_BUSY],
               $sformatf("MBIST during a run is refused with ERROR (STATUS 0x%03h)", status));
    write_register(REG_CTRL, CTRL_STOP);
    finish_run("run with a refused MBIST");
    clear_error();

    // RUN and an instruction beat during MBIST are refused
    write_register(REG_CTRL, CTRL_MBIST);
    write_register(REG_CTRL, CTRL_RUN);
    read_register(REG_STATUS, status);
    note_check(status[STATUS_ERROR] && status[STATUS_MBIST_BUSY] && !status[STATUS_RUNNING],
               $sformatf("RUN during MBIST is refused with ERROR (STATUS 0x%03h)", status));
    clear_error();
    instruction_beats_dropped = 1'b1;
    load_pending.push_back({$urandom, $urandom, $urandom, $urandom});
    wait_load_idle();
    instruction_beats_dropped = 1'b0;
    read_register(REG_STATUS, earlier);
    note_check(earlier[STATUS_ERROR], "an instruction beat during MBIST sets ERROR");
  endtask

  // register map and commands

  task test_register();
    logic [31:0] data;
    program_builder image;
    logic [31:0] status;

    expect_register(REG_STATUS, 32'h1FF, 32'h080, "STATUS after reset");
    expect_register(REG_PASSES, '1, 0, "PASSES after reset");
    expect_register(REG_LOAD_PTR, '1, 0, "LOAD_PTR after reset");
    expect_register(REG_OBS_CTRL, '1, 3, "OBS_CTRL after reset");
    expect_register(REG_MBIST_FAIL, '1, 0, "MBIST_FAIL after reset");
    expect_register(REG_MBIST_FAIL_HIGH, '1, 0, "MBIST_FAIL_HIGH after reset");
    expect_register(REG_RUN_CYCLES, '1, 0, "RUN_CYCLES after reset");
    expect_register(REG_HOLD_CYCLES, '1, 0, "HOLD_CYCLES after reset");
    expect_register(REG_CONFLICT_CYCLES, '1, 0, "CONFLICT_CYCLES after reset");
    expect_register(REG_PASS_DONE, '1, 0, "PASS_DONE after reset");

    // field widths
    write_register(REG_PASSES, '1);
    expect_register(REG_PASSES, '1, 32'h0000FFFF, "PASSES keeps bits 15:0");
    write_register(REG_LOAD_PTR, '1);
    expect_register(REG_LOAD_PTR, '1, 32'h80001FFF, "LOAD_PTR keeps bits 31 and 12:0");
    write_register(REG_OBS_CTRL, '1);
    expect_register(REG_OBS_CTRL, '1, 3, "OBS_CTRL keeps bits 1:0");
    write_register(REG_PASSES, 32'h00001234);
    write_register(REG_LOAD_PTR, 32'h00000A5C);
    write_register(REG_OBS_CTRL, 32'h1);
    expect_register(REG_PASSES, '1, 32'h1234, "PASSES read back");
    expect_register(REG_LOAD_PTR, '1, 32'h00000A5C, "LOAD_PTR read back");
    expect_register(REG_OBS_CTRL, '1, 32'h1, "OBS_CTRL read back");

    // unmapped addresses read zero and ignore writes; read-only registers ignore writes
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address = (i == 0) ? 12'h00B : (i == 1) ? 12'h0FF : (i == 2) ? 12'h200 : 12'hFFF;
      write_register(address, '1);
      expect_register(address, '1, 0, $sformatf("unmapped 0x%03h", address));
    end
    write_register(REG_STATUS, '1);
    write_register(REG_MBIST_FAIL, '1);
    write_register(REG_PASS_DONE, '1);
    expect_register(REG_STATUS, 32'h1FF, 32'h080, "STATUS ignores writes");
    expect_register(REG_MBIST_FAIL, '1, 0, "MBIST_FAIL ignores writes");
    write_register(REG_MBIST_FAIL_HIGH, '1);
    expect_register(REG_MBIST_FAIL_HIGH, '1, 0, "MBIST_FAIL_HIGH ignores writes");
    expect_register(REG_CTRL, '1, 0, "CTRL reads zero");
    write_register(REG_FORCE_BASE + 12'h023, 32'hA5A5A5A5);
    expect_register(REG_FORCE_BASE + 12'h023, '1, 0, "FORCE reads zero");
    write_register(REG_FORCE_BASE + 12'h023, 32'h0);
    expect_register(REG_PASS_DONE, '1, 0, "PASS_DONE ignores writes");
    expect_register(REG_PASSES, '1, 32'h1234, "PASSES unchanged by the other writes");
    write_register(REG_OBS_CTRL, 32'h3);

    // commands while stopped
    write_register(REG_CTRL, CTRL_STOP);
    expect_error(1'b0, "STOP while stopped is ignored");
    write_register(REG_CTRL, CTRL_RUN | CTRL_MBIST);
    read_register(REG_STATUS, status);
    note_check(status[STATUS_ERROR] && !status[STATUS_RUNNING] && !status[STATUS_MBIST_BUSY] && !status[STATUS_MBIST_DONE],
               $sformatf("RUN with MBIST is refused as a whole (STATUS 0x%03h)", status));
    clear_error();
    expect_error(1'b0, "CLEAR");

    // a run with conflicts, and the counters
    image = random_program(40, 5, 0, 0, 4);
    load_program(image, 40);
    idle_streams();
    run_program(image, 3, "register run");
    check_counters("register run");

    // commands while running
    feed_run(image, 1000);
    start_run(0);
    repeat (60) @(core_rise);
    write_register(REG_CTRL, CTRL_RUN);
    read_register(REG_STATUS, status);
    note_check(status[STATUS_ERROR] && status[STATUS_RUNNING], $sformatf("RUN while running sets ERROR (STATUS 0x%03h)", status));
    write_register(REG_CTRL, CTRL_CLEAR);
    expect_error(1'b0, "CLEAR while running");
    write_register(REG_CTRL, CTRL_CLEAR | CTRL_RUN);
    expect_error(1'b1, "CLEAR acts before the RUN of the same write");
    clear_error();
    write_register(REG_FORCE_BASE + 12'd3, 32'hFFFFFFFF);
    expect_error(1'b1, "FORCE write while running");
    clear_error();
    write_register(REG_CTRL, CTRL_STOP);
    read_register(REG_STATUS, status);
    note_check(status[STATUS_STOP_PENDING] || !status[STATUS_RUNNING],
               $sformatf("STOP is pending until the pass ends (STATUS 0x%03h)", status));
    finish_run("run ended by STOP");
    begin
      logic [31:0] done;
      read_register(REG_PASS_DONE, done);
      note_check(done > 0 && done < 1000, $sformatf("STOP ends the run after the current pass (%0d passes)", done));
    end
    load_pending.delete();
    expect_register(REG_STATUS, 32'h1FF, 32'h080, "STATUS after the stopped run");
  endtask

  // load port

  task test_load();
    program_builder image;
    logic [31:0] status;
    int seen;
    bit reached;

    // gaps in load_valid for instructions and vectors
    idle_streams();
    load_gap_percent = 60;
    image = random_program(20, 3, 0, 4, 2);
    image.set_select(0, 0, XSEL_VECTOR_BASE + 1);
    image.pop_vector(0);
    load_program(image, 20);
    run_program(image, 3, "load with gaps in load_valid");
    load_gap_percent = 0;

    // a run started before any vector beat waits for it
    set_load_pointer(1'b1, 0, 0);
    start_run(2);
    repeat (300) @(core_rise);
    read_register(REG_STATUS, status);
    note_check(status[STATUS_RUNNING] && results_of_run.size() == 0,
               $sformatf("a run without vectors waits (STATUS 0x%03h)", status));
    queue_vectors(image.vector_pops * 2);
    finish_run("run started before the vectors");

    // the host waits for pass 0's beats before it sends pass 1's vectors
    queue_vectors(image.vector_pops);
    start_run(2);
    seen = 0;
    for (int i = 0; i < 3000 && results_of_run.size() < 2; i++) @(core_rise);
    note_check(results_of_run.size() == 2, "pass 0 is dumped before pass 1 has its vectors");
    queue_vectors(image.vector_pops);
    finish_run("vectors sent after the first dump");

    // the queue holds four beats, and load_ready stays low while it is full
    flush_core();
    vector_mode();
    seen = transfer_count[PORT_LOAD];
    queue_vectors(6);
    repeat (40) @(core_rise);
    note_check(transfer_count[PORT_LOAD] - seen == VECTOR_DEPTH && vif.load_valid && !vif.load_ready,
               $sformatf("the vector queue takes %0d beats and then holds load_ready low", transfer_count[PORT_LOAD] - seen));
    start_run(1);
    queue_vectors(image.vector_pops > 6 ? image.vector_pops - 6 : 0);
    finish_run("run from a full vector queue");
    flush_core();

    // a full vector queue does not stop instruction beats
    vector_mode();
    queue_vectors(VECTOR_DEPTH);
    set_load_pointer(1'b0, GLOBAL_LANES / 2 - 1, 200);
    seen = 0;
    repeat (8) begin
      @(core_fall);
      if (!vif.load_ready) seen++;
    end
    note_check(seen == 0, $sformatf("load_ready stays high for instruction beats with the vector queue full (low in %0d of 8 cycles)", seen));
    if (seen == 0) begin
      load_pending.push_back({2{program_builder::nop_word()}});
      wait_load_empty();
      expect_register(REG_LOAD_PTR, '1, {19'h0, 5'(GLOBAL_LANES / 2 - 1), 8'd201}, "an instruction beat is taken with the vector queue full");
    end
    flush_core();

    // pointer wrap from address 255 to the next lane pair, and from the last pair to 0
    image = random_program(12, 0, 0, 2, 2);
    load_program(image, 12);
    set_load_pointer(1'b0, 3, 254);
    for (int i = 0; i < 2; i++) load_pending.push_back({$urandom, $urandom, $urandom, $urandom});
    load_pending.push_back({image.words[9][0], image.words[8][0]});
    wait_load_empty();
    expect_register(REG_LOAD_PTR, '1, 32'h00000401, "LOAD_PTR wraps from address 255 to the next pair");
    set_load_pointer(1'b0, GLOBAL_LANES / 2 - 1, 255);
    load_pending.push_back({$urandom, $urandom, $urandom, $urandom});
    load_pending.push_back({image.words[1][0], image.words[0][0]});
    wait_load_empty();
    expect_register(REG_LOAD_PTR, '1, 32'h00000001, "LOAD_PTR wraps from the last pair to pair 0");
    run_program(image, 2, "program after the wrapped loads");

    // an instruction beat while running is dropped with ERROR
    set_load_pointer(1'b0, 0, 5);
    start_run(0);
    repeat (50) @(core_rise);
    instruction_beats_dropped = 1'b1;
    load_pending.push_back({$urandom, $urandom, $urandom, $urandom});
    wait_load_idle();
    instruction_beats_dropped = 1'b0;
    expect_error(1'b1, "instruction beat while running");
    write_register(REG_CTRL, CTRL_STOP);
    finish_run("run with a dropped instruction beat");
    clear_error();
  endtask

  // neighbor links

  // Sends east and receives the same beats on west. Every receive comes after its
  // send and at most five beats are in flight, which is the link program rule.
  function program_builder loopback_program(int length);
    program_builder image = new();
    int sends [$];
    int in_flight = 0;
    image.end_address = length - 1;
    image.random_body(0, length - 1);
    for (int a = 2; a < length - 1; a++) begin
      if (in_flight > 0 && (sends[0] < a - 1) && ($urandom_range(2) == 0 || in_flight >= 5 || a >= length - 9)) begin
        image.set_select(2*$urandom_range(TILES - 1), a, XSEL_LINK_BASE + 2 + $urandom_range(1));
        image.observe(0, a, XSEL_LINK_BASE + 2, XSEL_LINK_BASE + 3);
        image.pop_receive(WEST, a);
        void'(sends.pop_front());
        in_flight--;
      end else if (in_flight < 5 && a < length - 9) begin
        image.send(EAST, a, $urandom_range(GLOBAL_LANES - 1), $urandom_range(GLOBAL_LANES - 1));
        sends.push_back(a);
        in_flight++;
      end
    end
    image.finish(length - 1);
    return image;
  endfunction

  // Every word but the first pushes a beat in both directions, and nothing
  // else holds the cluster. The bench follows both queues by the hold rule of
  // the specification from the first beat on, so each cycle's tx_valid and the
  // number of held cycles are known exactly, and with them the rate.
  localparam int STREAM_WORDS = 48;

  task stream_links(input program_builder image, input int east_percent, input int west_percent);
    logic [31:0] hold_cycles;
    string what = $sformatf("links streamed with ready %0d%% east and %0d%% west", east_percent, west_percent);

    idle_streams();
    transmit_ready_percent[EAST] = east_percent;
    transmit_ready_percent[WEST] = west_percent;
    stream_watch_start(STREAM_WORDS - 1);
    run_program(image, 1, what);
    note_check(stream_started && !stream_watch && stream_mismatches == 0,
               $sformatf("%s: tx_valid follows the hold rule in all %0d cycles", what, stream_cycles));
    stream_watch = 1'b0;
    read_register(REG_HOLD_CYCLES, hold_cycles);
    note_check(hold_cycles == stream_holds,
               $sformatf("%s: HOLD_CYCLES %0d, the hold rule gives %0d", what, hold_cycles, stream_holds));
    check_counters(what);
    $display("NOTE %s: %0d and %0d beats in %0d cycles, %0d and %0d cycles with ready, %0d held",
             what, stream_beats[EAST], stream_beats[WEST], stream_cycles,
             stream_ready_cycles[EAST], stream_ready_cycles[WEST], stream_holds);
    idle_streams();
  endtask

  task test_link();
    program_builder image;
    logic [31:0] status;
    bit reached;

    // random neighbor ready and valid on both links
    image = random_program(32, 4, 3, 2, 2);
    load_program(image, 32);
    idle_streams();
    transmit_ready_percent[EAST] = 40;
    transmit_ready_percent[WEST] = 70;
    receive_gap_percent[EAST] = 60;
    receive_gap_percent[WEST] = 30;
    result_ready_percent = 50;
    run_program(image, 3, "links with random ready and valid");

    // streamed links, at full rate and with random neighbor ready on both
    image = random_program(STREAM_WORDS, 0, 0, 1, 2);
    load_program(image, STREAM_WORDS);
    stream_links(image, 100, 100);
    stream_links(image, 45 + $urandom_range(20), 70 + $urandom_range(20));

    // a full transmit queue holds the cluster and raises LINK_STALL
    idle_streams();
    feed_run(image, 2);
    transmit_ready_percent[EAST] = 0;
    start_run(2);
    repeat (400) @(core_rise);
    read_register(REG_STATUS, status);
    note_check(status[STATUS_LINK_STALL] && status[STATUS_RUNNING],
               $sformatf("a blocked east link raises LINK_STALL (STATUS 0x%03h)", status));
    transmit_ready_percent[EAST] = 100;
    finish_run("run after the link stall");
    clear_error();
    expect_register(REG_STATUS, 32'h1FF, 32'h080, "CLEAR clears LINK_STALL");

    // A word reads the west receive head without popping it while the queue
    // is empty, and the west transmit queue is full but not pushed. The wait
    // must end with the beat's arrival, and the east beat carries its words.
    flush_core();
    image = new();
    begin
      logic [7:0] unused [4] = '{SRC_UNUSED, SRC_UNUSED, SRC_UNUSED, SRC_UNUSED};
      image.place(1, 0, program_builder::eval_word(OP_EVAL, 16'h0001, unused, 5'd0, 1'b0));
    end
    image.send(WEST, 3, 1, 2);
    image.send(WEST, 4, 2, 1);
    image.send(WEST, 5, 1, XSEL_NONE);
    image.send(EAST, 7, XSEL_LINK_BASE + 2, XSEL_LINK_BASE + 3);
    image.pop_receive(WEST, 9);
    image.finish(11);
    load_program(image, 12);
    idle_streams();
    transmit_ready_percent[WEST] = 0;
    start_run(1);
    repeat (100) @(core_rise);
    read_register(REG_STATUS, status);
    note_check(status[STATUS_RUNNING] && transmit_unchecked[EAST].size() == 0,
               $sformatf("a select of the empty west receive queue waits (STATUS 0x%03h)", status));
    queue_receive(WEST, 1);
    wait_status(STATUS_RUNNING, 1'b0, 20, reached);
    read_register(REG_STATUS, status);
    note_check(reached && !status[STATUS_LINK_STALL],
               $sformatf("the run ends with three beats waiting on the west link (STATUS 0x%03h)", status));
    transmit_ready_percent[WEST] = 100;
    finish_run("west receive head selected before its pop");
    expect_error(1'b0, "west receive head selected before its pop");

    // East looped back into west, keeping the program rule. Beats left in the
    // west receive queue would take room that the rule counts on.
    flush_core();
    vif.loopback = 1'b1;
    image = loopback_program(40);
    load_program(image, 40);
    transmit_ready_percent[EAST] = 100;
    run_program(image, 3, "loopback within the link program rule");

    // the same address sends and waits for its own beat: a deadlock
    image = new();
    image.fill_entries(0);
    image.send(EAST, 34, 5, 6);
    image.set_select(0, 34, XSEL_LINK_BASE + 2);
    image.pop_receive(WEST, 34);
    image.finish(36);
    load_program(image, 37);
    start_run(1);
    repeat (600) @(core_rise);
    read_register(REG_STATUS, status);
    note_check((status[STATUS_LINK_WAIT] || status[STATUS_LINK_STALL]) && status[STATUS_RUNNING],
               $sformatf("a send and receive at one address deadlock with LINK_WAIT or LINK_STALL (STATUS 0x%03h)", status));
    vif.loopback = 1'b0;
    flush_core();
    expect_register(REG_STATUS, 32'h1FF, 32'h080, "a core reset ends the deadlock");

    probe_empty_queues();
  endtask

  // Every destination selects the head of each queue (east, west, vector) in
  // a word of its own while that queue is empty, and the next word pops it.
  // The hold of the selecting word then comes from that one select alone.
  // Beat j carries bit j in every word, which keeps the observe masks exact
  // and differs from the stale entry that a read without the hold would find.
  // An import word is passed on through a lane of its tile to the west link.
  localparam int PROBE_SPACING = 10;

  function program_builder queue_probe_program();
    program_builder image = new();
    logic [7:0] source [4];
    for (int j = 0; j < 3*DESTS; j++) begin
      int destination = j / 3;
      int queue = j % 3;
      int address = 1 + j;
      int code = (queue == 2) ? XSEL_VECTOR_BASE + destination % 4 : XSEL_LINK_BASE + 2*queue + destination % 2;
      int tile = destination / 2;
      int lane = LANES*tile + j % 3;

      if (destination < DEST_LINK_BASE) begin
        image.set_select(destination, address, code);
        source = '{SRC_IMPORT0 + 8'(destination % 2), SRC_UNUSED, SRC_UNUSED, SRC_UNUSED};
        image.place(lane, address + IMPORT_DISTANCE, program_builder::eval_word(OP_EVAL, 16'hAAAA, source, 5'd0, 1'b0));
        image.send(WEST, address + IMPORT_DISTANCE + 1, lane, XSEL_NONE);
      end else if (destination < DEST_OBSERVE_BASE) begin
        image.set_select(destination, address, code);
      end else begin
        int pair = (destination - DEST_OBSERVE_BASE) / 2;
        if (destination % 2 == 0) image.observe(pair, address, code, XSEL_NONE);
        else image.observe(pair, address, GLOBAL_LANES - 1, code);
      end

      if (queue == 2) image.pop_vector(address + 1);
      else image.pop_receive(queue, address + 1);
    end
    image.finish(3*DESTS + 3);
    return image;
  endfunction

  task probe_empty_queues();
    program_builder image = queue_probe_program();
    logic [31:0] hold_cycles;

    load_program(image, image.end_address + 1);
    idle_streams();
    vector_mode();
    start_run(1);
    repeat (30) @(core_rise);
    for (int j = 0; j < 3*DESTS; j++) begin
      logic [31:0] value = 32'h1 << (j % 32);
      if (j % 3 == 2) load_pending.push_back({4{value}});
      else receive_pending[j % 3].push_back({2{value}});
      repeat (PROBE_SPACING) @(core_rise);
    end
    finish_run("each destination alone selects an empty queue");
    expect_error(1'b0, "each destination alone selects an empty queue");
    read_register(REG_HOLD_CYCLES, hold_cycles);
    note_check(hold_cycles >= 3*DESTS*(PROBE_SPACING - 4),
               $sformatf("the selects waited for their beats (HOLD_CYCLES %0d)", hold_cycles));
  endtask

  // observe pairs and the dump

  task test_observe();
    program_builder image;
    int lanes [2];

    // only the END word loads pair 0, from two lanes that differ there
    image = random_program(16, 0, 0, 0, 2);
    for (int a = 0; a < 16; a++) begin
      image.set_select(DEST_OBSERVE_BASE, a, XSEL_NONE);
      image.set_select(DEST_OBSERVE_BASE + 1, a, XSEL_NONE);
    end
    lanes[0] = 5;
    lanes[1] = 9;
    image.words[5][15][OP_HI:OP_LO] = OP_EVAL;
    image.words[5][15][TT_HI:TT_LO] = 16'hFFFF;
    image.words[9][15][OP_HI:OP_LO] = OP_EVAL;
    image.words[9][15][TT_HI:TT_LO] = 16'h0000;
    image.observe(0, 15, lanes[0], lanes[1]);
    image.observe(1, 14, 3, XSEL_NONE);
    load_program(image, 16);
    idle_streams();
    run_program(image, 2, "pair loaded by the END word");
    note_check(results_of_run.size() == 4 && results_of_run[0] == 64'h0000_0000_FFFF_FFFF,
               $sformatf("the END word's pair is in the dump (%h)", results_of_run.size() ? results_of_run[0] : 64'h0));

    // pair enables
    image = random_program(20, 0, 0, 0, 2);
    load_program(image, 20);
    for (int enables = 0; enables < 4; enables++) begin
      write_register(REG_OBS_CTRL, enables);
      model.pair_enable = enables;
      run_program(image, 2, $sformatf("pairs enabled 0b%02b", enables));
      note_check(results_of_run.size() == 2*$countones(enables[1:0]),
                 $sformatf("%0d beats with enables 0b%02b", results_of_run.size(), enables));
    end
    write_register(REG_OBS_CTRL, 3);
    model.pair_enable = 3;

    // observe selects of every kind: results, vector words and receive heads
    image = random_program(30, 3, 4, 0, 2);
    for (int a = 0; a < 30; a += 3) image.observe(0, a, XSEL_VECTOR_BASE + $urandom_range(3), $urandom_range(GLOBAL_LANES - 1));
    load_program(image, 30);
    result_ready_percent = 30;
    run_program(image, 5, "pairs with vector and receive words, slow result port");
    result_ready_percent = 100;
  endtask

  // bank conflicts

  localparam int CONFLICT_END = 111;

  task test_conflict();
    program_builder image;
    int address;
    int port_one_address = 2*ENTRIES + 4;

    for (int round = 1; round < 2; round++) begin
      image = new();
      image.max_bank_reads = (round == 0) ? 2 : 16;
      image.crowd_percent = 60;
      image.crowd_send = EAST;
      for (int g = 0; g < 2*TILES; g++) image.set_select(g, 0, XSEL_VECTOR_BASE + (g % 4));
      image.pop_vector(0);
      image.fill_entries(0);
      image.end_address = CONFLICT_END;
      image.random_body(2*ENTRIES, CONFLICT_END);

      // Tile 0 reads entries 2, 3 and 4 of bank 0 in lane 0 and entry 9 in
      // lane 2 source 0, which has rank 3 and is read in pass 1 on port 1.
      // Entry 9 holds ones and entry 1 zeros, so an address bit lost in that
      // pass shows in lane 2's result on the west link.
      address = port_one_address;
      begin
        logic [7:0] source [4] = '{SRC_UNUSED, SRC_UNUSED, SRC_UNUSED, SRC_UNUSED};
        image.place(0, address - 4, program_builder::eval_word(OP_EVAL, 16'hFFFF, source, 5'd9, 1'b1));
        image.place(0, address - 3, program_builder::eval_word(OP_EVAL, 16'h0000, source, 5'd1, 1'b1));
        image.place(0, address - 2, program_builder::nop_word());
        image.place(0, address - 1, program_builder::nop_word());
        source[0] = 8'h09;
        image.place(2, address, program_builder::eval_word(OP_EVAL, 16'hAAAA, source, 5'd0, 1'b0));
        source = '{8'h02, 8'h03, 8'h04, SRC_UNUSED};
        image.place(0, address, program_builder::eval_word(OP_EVAL, 16'($urandom), source, 5'd16, 1'b0));
        source = '{SRC_IMPORT0, SRC_IMPORT1, SRC_UNUSED, SRC_UNUSED};
        image.place(1, address, program_builder::eval_word(OP_EVAL, 16'($urandom), source, 5'd0, 1'b0));
      end
      address += 3;
      for (int passes = 2; passes <= 8; passes++) begin
        image.conflict(address, $urandom_range(TILES - 1), $urandom_range(BANKS - 1), passes);
        address += 3 + $urandom_range(4);
      end
      // back to back conflicts in two tiles
      image.conflict(address, 0, 3, 8);
      image.conflict(address + 1, 7, 6, 5);
      for (int a = 2*ENTRIES; a < CONFLICT_END; a += 4) begin
        image.set_select(2*$urandom_range(TILES - 1) + 1, a, XSEL_VECTOR_BASE + $urandom_range(3));
        image.pop_vector(a);
      end
      for (int a = 2*ENTRIES + 1; a < CONFLICT_END; a += 3)
        image.send(WEST, a, $urandom_range(GLOBAL_LANES - 1), $urandom_range(GLOBAL_LANES - 1));
      image.send(WEST, port_one_address, 2, 0);

      // three tiles at once, up to 8 passes, different counts, back to back
      begin
        int tiles [3];
        int passes [3][3] = '{'{8, 3, 5}, '{2, 8, 6}, '{7, 4, 8}};
        int order [$] = '{1, 2, 3, 4, 5, 6, 7};
        order.shuffle();
        foreach (tiles[i]) tiles[i] = order[i];
        image.conflict_group(CONFLICT_END - 11, tiles, passes);
      end
      image.finish(CONFLICT_END);
      load_program(image, CONFLICT_END + 1);
      idle_streams();
      if (round == 1) begin
        transmit_ready_percent[EAST] = 60;
        transmit_ready_percent[WEST] = 60;
        load_gap_percent = 40;
        result_ready_percent = 60;
      end
      feed_run(image, 2);
      start_run(2);
      finish_run($sformatf("conflicts up to 8 R cycles, round %0d", round));
      expect_error(1'b0, "conflicts");
      check_counters($sformatf("conflict round %0d", round));
    end

    // waiting sets of every bank, on the entries that the round left
    idle_streams();
    image = schedule_sweep_program();
    load_program(image, image.end_address + 1);
    start_run(1);
    finish_run("waiting sets of every bank");
    expect_error(1'b0, "waiting sets of every bank");
    check_counters("waiting sets of every bank");
  endtask

  // A bank's first pass reads its two lowest entries, and a third pass follows
  // when at least three are still waiting. Every bank of every tile gets each
  // waiting pair and triple below in a word of its own, which makes every
  // waiting bit decide the pass count in some word. Each triple word runs in
  // four tiles at once, so CONFLICT_CYCLES cannot tell which one ended early.
  // Lane 0 of each of them therefore passes on the highest entry, which only
  // the third pass reads, and sends it on a link.
  function program_builder schedule_sweep_program();
    program_builder image = new();
    int pairs [14][2] = '{'{2, 8}, '{4, 6}, '{10, 12}, '{5, 14}, '{3, 7}, '{9, 11}, '{13, 15},
                          '{2, 3}, '{4, 5}, '{6, 7}, '{8, 9}, '{10, 11}, '{12, 13}, '{14, 15}};
    int triples [11][3] = '{'{4, 5, 6}, '{2, 4, 8}, '{7, 10, 12}, '{8, 9, 14}, '{2, 3, 5}, '{3, 6, 7},
                            '{9, 10, 11}, '{11, 12, 13}, '{13, 14, 15}, '{2, 12, 15}, '{4, 6, 12}};
    logic [7:0] source [4];
    int address = 0;

    // pairs: five banks of every tile in one word, two passes
    foreach (pairs[i])
      for (int half = 0; half < 2; half++) begin
        for (int t = 0; t < TILES; t++)
          for (int k = 0; k < LANES; k++) begin
            int bank = LANES*half + k;
            source = '{8'(16*bank), 8'(16*bank + 1), 8'(16*bank + pairs[i][0]), 8'(16*bank + pairs[i][1])};
            image.place(LANES*t + k, address, program_builder::eval_word(OP_EVAL, 16'($urandom), source, 5'd0, 1'b0));
          end
        address++;
      end

    // triples: one bank of four tiles in one word, three passes
    foreach (triples[i])
      for (int bank = 0; bank < BANKS; bank++)
        for (int group = 0; group < 2; group++) begin
          for (int j = 0; j < 4; j++) begin
            int lane = LANES*(4*group + j);
            source = '{8'(16*bank), 8'(16*bank + 1), 8'(16*bank + triples[i][0]), 8'(16*bank + triples[i][1])};
            image.place(lane + 1, address, program_builder::eval_word(OP_EVAL, 16'($urandom), source, 5'd0, 1'b0));
            source = '{8'(16*bank + triples[i][2]), SRC_UNUSED, SRC_UNUSED, SRC_UNUSED};
            image.place(lane, address, program_builder::eval_word(OP_EVAL, 16'hAAAA, source, 5'd0, 1'b0));
          end
          image.send(EAST, address, LANES*4*group, LANES*(4*group + 1));
          image.send(WEST, address, LANES*(4*group + 2), LANES*(4*group + 3));
          address++;
        end

    image.finish(address);
    return image;
  endfunction

  // cycle counters past the upper half

  // Every word has tile 1 read twelve entries of bank 2, six passes, so the
  // conflict and hold counts rise by five and pause for a cycle. 65,535 is a
  // multiple of five, so both counters also rest with the lower half all ones,
  // where a carry that ignores the pause shows. The run takes about 80,000
  // cycles and needs a watchdog of 100 us or more.
  localparam int WRAP_WORDS = 64;
  localparam int WRAP_PASSES = 205;

  task test_counter_wrap();
    program_builder image = new();
    logic [31:0] conflict_cycles;

    image.fill_entries(0);
    image.finish(2*ENTRIES);
    load_program(image, 2*ENTRIES + 1);
    idle_streams();
    run_program(image, 1, "entries written");

    image = new();
    for (int a = 0; a < WRAP_WORDS; a++)
      for (int k = 0; k < 3; k++) begin
        logic [7:0] source [4];
        for (int j = 0; j < 4; j++) source[j] = 8'(16*2 + 4*k + j);
        image.place(LANES + k, a, program_builder::eval_word(OP_EVAL, 16'($urandom), source, 5'd0, 1'b0));
      end
    image.finish(WRAP_WORDS - 1);
    load_program(image, WRAP_WORDS);
    start_run(WRAP_PASSES);
    wait_stopped(4000, "counters past the upper half");
    finish_run("counters past the upper half");
    expect_error(1'b0, "counters past the upper half");
    check_counters("counters past the upper half");
    read_register(REG_CONFLICT_CYCLES, conflict_cycles);
    note_check(conflict_cycles > 32'h10000, $sformatf("CONFLICT_CYCLES %0d is past 65,536", conflict_cycles));
  endtask

  // force registers

  task write_forces();
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      logic [31:0] mask = $urandom;
      logic [31:0] value = $urandom;
      write_register(REG_FORCE_BASE + 12'(32*(g / LANES) + 2*(g % LANES)), mask);
      write_register(REG_FORCE_BASE + 12'(32*(g / LANES) + 2*(g % LANES) + 1), value);
      model.force_mask[g] = mask;
      model.force_value[g] = value;
    end
  endtask

  task test_force();
    program_builder image;

    write_forces();
    image = new();
    image.force_percent = 50;
    image.end_address = 39;
    image.random_body(0, 39);
    for (int a = 2; a < 39; a += 2) image.send(EAST, a, $urandom_range(GLOBAL_LANES - 1), $urandom_range(GLOBAL_LANES - 1));
    image.finish(39);
    load_program(image, 40);
    idle_streams();
    run_program(image, 2, "forced evaluations");

    // offsets past the last lane reach no register
    for (int i = 0; i < 2; i++) begin
      int t = (i == 0) ? 0 : 1 + $urandom_range(TILES - 2);
      for (int offset = 2*LANES; offset < 32; offset++)
        write_register(REG_FORCE_BASE + 12'(32*t + offset), $urandom);
    end
    run_program(image, 1, "force addresses without a lane change nothing");

    // a FORCE write while running is refused
    feed_run(image, 200);
    start_run(0);
    repeat (40) @(core_rise);
    write_register(REG_FORCE_BASE + 12'h005, ~model.force_mask[2]);
    expect_error(1'b1, "FORCE write while running");
    write_register(REG_CTRL, CTRL_STOP);
    finish_run("run with a refused FORCE write");
    load_pending.delete();
    clear_error();

    // Every lane evaluates once with force, then runs NOP words while the links
    // carry all 40 result registers. Each table is chosen so that the lane's
    // force changes its result, so a NOP that loaded the unforced value would show.
    image = new();
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      logic [7:0] unused [4] = '{SRC_UNUSED, SRC_UNUSED, SRC_UNUSED, SRC_UNUSED};
      logic [15:0] table_bits = (model.force_mask[g] & ~model.force_value[g]) != 0 ? 16'h0001 : 16'h0000;
      image.place(g, 0, program_builder::eval_word(OP_EVAL_FORCE, table_bits, unused, 5'd0, 1'b0));
    end
    for (int i = 0; i < GLOBAL_LANES / 4; i++) begin
      image.send(EAST, 2 + i, 4*i, 4*i + 1);
      image.send(WEST, 2 + i, 4*i + 2, 4*i + 3);
    end
    image.finish(GLOBAL_LANES / 4 + 3);
    load_program(image, GLOBAL_LANES / 4 + 4);
    run_program(image, 1, "NOP words keep the forced results");

    // a core reset clears the force registers
    flush_core();
    run_program(image, 1, "the same words after a core reset, unforced");
  endtask

  // resets

  // A short program that uses every port in every pass.
  function program_builder traffic_program();
    program_builder image = new();
    image.end_address = 15;
    image.random_body(0, 15);
    for (int a = 2; a < 15; a += 4) begin
      image.set_select(2*$urandom_range(TILES - 1), a, XSEL_VECTOR_BASE + $urandom_range(3));
      image.pop_vector(a);
    end
    image.set_select(3, 5, XSEL_LINK_BASE);
    image.pop_receive(EAST, 5);
    image.set_select(4, 6, XSEL_LINK_BASE + 3);
    image.pop_receive(WEST, 6);
    for (int a = 3; a < 15; a += 3) begin
      image.send(EAST, a, $urandom_range(GLOBAL_LANES - 1), $urandom_range(GLOBAL_LANES - 1));
      image.send(WEST, a + 1, $urandom_range(GLOBAL_LANES - 1), XSEL_LINK_BASE + 1);
    end
    image.observe(0, 15, 7, 12);
    image.finish(15);
    return image;
  endfunction

  task reset_during_transfer(input program_builder image, input int port, input int offset,
                                       input bit core, input bit register);
    int seen;
    int waited;
    bit reached;
    logic [31:0] status;
    string what = $sformatf("%s%s reset %0d cycles after a transfer on port %0d",
                            core ? "core" : "", register ? (core ? " and register" : "register") : "", offset, port);

    idle_streams();
    transmit_ready_percent[EAST] = 50 + $urandom_range(50);
    transmit_ready_percent[WEST] = 50 + $urandom_range(50);
    result_ready_percent = 50 + $urandom_range(50);
    receive_gap_percent[EAST] = $urandom_range(40);
    load_gap_percent = $urandom_range(40);
    vector_mode();
    queue_vectors(200);
    receive_pending[EAST].delete();
    receive_pending[WEST].delete();
    queue_receive(EAST, 200);
    queue_receive(WEST, 200);
    start_run(0);

    // register traffic alongside
    register_traffic = 1'b1;
    register_traffic_done = 1'b0;
    fork
      begin
        logic [31:0] ignored;
        while (register_traffic) read_register(REG_STATUS, ignored);
        register_traffic_done = 1'b1;
      end
    join_none

    seen = transfer_count[port];
    waited = 0;
    while (transfer_count[port] == seen && waited < 3000) begin
      @(core_rise);
      waited++;
    end
    if (waited >= 3000) fail($sformatf("%s: no transfer on the port", what));
    repeat (offset) @(core_rise);
    #(0.1 + 0.21 * offset);

    post_reset_words = {image.words[1][0], image.words[0][0]};
    post_reset_words[64 + TT_LO +: 16] = 16'($urandom);
    post_reset_beat = core;
    pulse_reset(core, register, RESET_NS);
    register_traffic = 1'b0;

    if (register) begin
      // the first access after the register reset, started at once
      while (!register_traffic_done) @(register_rise);
      read_register(REG_STATUS, status);
      note_check(status[STATUS_RUNNING] == !core,
                 $sformatf("%s: first access after the release reads STATUS 0x%03h", what, status));
    end
    while (!register_traffic_done) @(register_rise);

    if (core) begin
      settle_core();
      wait_load_empty();
      post_reset_beat = 1'b0;
      expect_register(REG_STATUS, 32'h1FF, 32'h080, $sformatf("%s: STATUS", what));
      expect_register(REG_LOAD_PTR, '1, 32'h1, $sformatf("%s: the beat after the release went to address 0", what));
      expect_register(REG_PASSES, '1, 0, $sformatf("%s: PASSES", what));
      expect_register(REG_OBS_CTRL, '1, 3, $sformatf("%s: OBS_CTRL", what));
      expect_register(REG_PASS_DONE, '1, 0, $sformatf("%s: PASS_DONE", what));
      image.words[1][0] = post_reset_words[127:64];
      feed_run(image, 2);
      start_run(2);
      finish_run($sformatf("%s: next run", what));
      expect_error(1'b0, what);
    end else begin
      // the core ran on through the register reset
      write_register(REG_CTRL, CTRL_STOP);
      finish_run($sformatf("%s: the run went on", what));
      expect_error(1'b0, what);
    end
    flush_core();
  endtask

  // Reset during each phase of a PASSES write. An access that the register side
  // saw acknowledged before the reset must not be repeated after it, and one it
  // did not see must be carried out once afterwards.
  task register_write_phases(input bit core, input bit register);
    logic [31:0] value;
    logic [31:0] readback;
    for (int step = 0; step < 10; step++) begin
      bit completed = 1'b0;
      real ack_time = 0.0;
      real reset_time = 0.0;
      value = 32'h1000 + step;
      write_register(REG_PASSES, 0);
      fork
        begin
          logic [31:0] ignored;
          register_access(1'b1, REG_PASSES, value, ignored, completed);
          ack_time = last_ack_time;
        end
        begin
          #(0.3 + 4.4 * step);
          reset_time = $realtime;
          pulse_reset(core, register, RESET_NS);
        end
      join
      repeat (8) @(register_rise);
      read_register(REG_PASSES, readback);
      if (core && !register) begin
        bit earlier = completed && ack_time < core_release_stamp + 2.0;
        note_check(readback == (earlier ? 0 : value),
                   $sformatf("core reset %0.1f ns into a write: PASSES 0x%04h (acknowledged %s the reset)",
                             4.4 * step + 0.3, readback, earlier ? "within" : "after"));
      end else if (register && !core) begin
        note_check(readback == 0 || readback == value,
                   $sformatf("register reset %0.1f ns into a write: PASSES 0x%04h is the old or the new value",
                             4.4 * step + 0.3, readback));
      end else begin
        note_check(readback == 0, $sformatf("both resets %0.1f ns into a write: PASSES 0x%04h", 4.4 * step + 0.3, readback));
      end
    end
  endtask

  // Core reset during a read: the data is from before the reset or a fresh read.
  task register_read_phases();
    for (int step = 0; step < 8; step++) begin
      bit completed = 1'b0;
      real ack_time = 0.0;
      logic [31:0] data = '0;
      logic [11:0] address = (step % 2) ? REG_OBS_CTRL : REG_PASSES;
      logic [31:0] earlier = (step % 2) ? 32'h1 : 32'h5A5A;
      logic [31:0] fresh = (step % 2) ? 32'h3 : 32'h0;
      write_register(address, earlier);
      fork
        begin
          register_access(1'b0, address, '0, data, completed);
          ack_time = last_ack_time;
        end
        begin
          #(2.0 + 2.0 * step);
          pulse_reset(1'b1, 1'b0, RESET_NS);
        end
      join
      if (completed && ack_time < core_release_stamp + 2.0)
        note_check(data == earlier, $sformatf("core reset %0.1f ns into a read of 0x%03h: 0x%08h, from before the reset",
                                             2.0 * step + 2.0, address, data));
      else
        note_check(data == earlier || data == fresh,
                   $sformatf("core reset %0.1f ns into a read of 0x%03h: 0x%08h, a whole value",
                             2.0 * step + 2.0, address, data));
    end
  endtask

  task test_reset(input bit core, input bit register);
    program_builder image;
    logic [31:0] status;
    bit reached;

    expect_register(REG_STATUS, 32'h1FF, 32'h080, "STATUS after the first reset");
    image = traffic_program();
    load_program(image, 16);

    for (int port = 0; port < PORTS; port++)
      reset_during_transfer(image, port, port % 3, core, register);

    register_write_phases(core, register);
    if (core && !register) register_read_phases();

    // A core reset during MBIST abandons it, and the program is loaded again.
    // A register reset alone leaves it running.
    write_register(REG_CTRL, CTRL_MBIST);
    repeat (500) @(core_rise);
    pulse_reset(core, register, RESET_NS);
    settle_core();
    repeat (4) @(register_rise);
    if (!core) begin
      wait_status(STATUS_MBIST_DONE, 1'b1, 200, reached);
      note_check(reached, "MBIST runs on through a register reset");
      return;
    end
    read_register(REG_STATUS, status);
    note_check(status[8:0] == 9'h080, $sformatf("a core reset abandons MBIST (STATUS 0x%03h)", status));
    model.clear_program();
    image = traffic_program();
    load_program(image, 16);
    idle_streams();
    run_program(image, 2, "run after the reset during MBIST");
  endtask
