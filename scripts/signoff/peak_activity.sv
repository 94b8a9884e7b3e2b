`timescale 1ns/1ps
// Activity of the bench's peak run over a window of steady issue
module peak_activity;

  int skip_cycles = 32;
  int window_cycles = 384;
  string file = "peak.saif";

  int held_cycles = 0;

  cluster_tb bench ();

  // Dumping starts a number of cycles after the run starts, once every
  // pipeline is full, and the simulation ends with the window.
  initial begin
    void'($value$plusargs("activity_skip=%d", skip_cycles));
    void'($value$plusargs("activity_cycles=%d", window_cycles));
    void'($value$plusargs("activity_file=%s", file));
    @(posedge bench.dut.u_sequencer.running);
    repeat (skip_cycles) @(posedge bench.clk);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    $display("ACTIVITY window from %0.3f ns", $realtime);
    repeat (window_cycles) begin
      @(posedge bench.clk);
      if (bench.dut.u_hold_control.hold_q || !bench.dut.u_sequencer.running) held_cycles++;
    end
    $display("ACTIVITY window to %0.3f ns, %0d cycles, %0d of them held or idle", $realtime, window_cycles,
             held_cycles);
    $dumpflush;
    $finish;
  end

endmodule
