`timescale 1ns/1ps
// Self-checking testbench of the cluster
module cluster_tb;

  import husavik_pkg::*;
  import cluster_bench_pkg::*;

  localparam real REGISTER_PERIOD_NS = 5.0;

  real clock_period_ns = 0.952;
  real watchdog_ns = 40000.0;
  cluster_bus bus ();
  cluster_bench bench;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  assign bus.clk = clk;
  assign bus.reg_clk = reg_clk;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    forever #(clock_period_ns / 2.0) clk = ~clk;
  end

  // the register clock starts at an odd phase against the core clock
  initial begin
    #1.37;
    forever #(REGISTER_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // inputs at rest before the bench drives them
  initial begin
    bus.rst_n = 1'b0;
    bus.reg_rst_n = 1'b0;
    bus.load_valid = 1'b0;
    bus.load_data = '0;
    bus.result_ready = 1'b0;
    bus.east_rx_valid = 1'b0;
    bus.east_rx_data = '0;
    bus.west_tx_ready = 1'b0;
    bus.reg_req = 1'b0;
    bus.reg_write = 1'b0;
    bus.reg_addr = '0;
    bus.reg_wdata = '0;
    bus.loopback = 1'b0;
    bus.east_tx_ready_drive = 1'b0;
    bus.west_rx_valid_drive = 1'b0;
    bus.west_rx_data_drive = '0;
  end

  logic [SCAN_CHAINS-1:0] scan_out;
  logic east_tx_ready;
  logic west_rx_valid;
  logic [63:0] west_rx_data;

  // east transmit loops back into west receive when asked
  assign east_tx_ready = bus.loopback ? bus.west_rx_ready : bus.east_tx_ready_drive;
  assign west_rx_valid = bus.loopback ? bus.east_tx_valid : bus.west_rx_valid_drive;
  assign west_rx_data = bus.loopback ? bus.east_tx_data : bus.west_rx_data_drive;

  cluster dut (
    .clk(clk),
    .rst_n(bus.rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(bus.reg_rst_n),
    .load_valid(bus.load_valid),
    .load_ready(bus.load_ready),
    .load_data(bus.load_data),
    .result_valid(bus.result_valid),
    .result_ready(bus.result_ready),
    .result_data(bus.result_data),
    .east_tx_valid(bus.east_tx_valid),
    .east_tx_ready(east_tx_ready),
    .east_tx_data(bus.east_tx_data),
    .east_rx_valid(bus.east_rx_valid),
    .east_rx_ready(bus.east_rx_ready),
    .east_rx_data(bus.east_rx_data),
    .west_tx_valid(bus.west_tx_valid),
    .west_tx_ready(bus.west_tx_ready),
    .west_tx_data(bus.west_tx_data),
    .west_rx_valid(west_rx_valid),
    .west_rx_ready(bus.west_rx_ready),
    .west_rx_data(west_rx_data),
    .reg_req(bus.reg_req),
    .reg_ack(bus.reg_ack),
    .reg_write(bus.reg_write),
    .reg_addr(bus.reg_addr),
    .reg_wdata(bus.reg_wdata),
    .reg_rdata(bus.reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // edges for the bench's processes
  always @(posedge clk) -> cluster_bench_pkg::core_rise;
  always @(negedge clk) -> cluster_bench_pkg::core_fall;
  always @(posedge reg_clk) -> cluster_bench_pkg::register_rise;
  always @(negedge reg_clk) -> cluster_bench_pkg::register_fall;
  always @(posedge clk) begin
    if (!bus.rst_n) begin
      cluster_bench_pkg::core_low_edges++;
      cluster_bench_pkg::core_high_edges = 0;
    end else begin
      cluster_bench_pkg::core_high_edges++;
      if (cluster_bench_pkg::core_high_edges >= 4) cluster_bench_pkg::core_low_edges = 0;
    end
  end
  always @(posedge reg_clk) begin
    if (!bus.reg_rst_n) begin
      cluster_bench_pkg::register_low_edges++;
      cluster_bench_pkg::register_high_edges = 0;
    end else begin
      cluster_bench_pkg::register_high_edges++;
      if (cluster_bench_pkg::register_high_edges >= 3) cluster_bench_pkg::register_low_edges = 0;
    end
  end
  always @(posedge bus.rst_n) cluster_bench_pkg::core_release_stamp = $realtime;
  always @(posedge bus.reg_rst_n) cluster_bench_pkg::register_release_stamp = $realtime;

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("ERROR watchdog expired after %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "register";
    #0.1;
    bench = new(bus, clock_period_ns);
    bench.run_test(test);
    if (bench.quiet_violations > 5)
      $display("ERROR %0d handshake outputs high in reset in all", bench.quiet_violations);
    if (bench.errors == 0 && bench.checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
