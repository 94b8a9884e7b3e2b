// Both resets of the final cluster netlist from an unknown state
`timescale 1ns / 1ps

module reset_four_state_tb;

  // functional clocks, reset pins low for the specification's minimum length
  localparam realtime CLK_PERIOD = 0.952;
  localparam realtime REG_CLK_PERIOD = 5.0;
  localparam realtime RESET_LENGTH = 25.0;
  localparam int CYCLES_AFTER = 300;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic load_ready;
  logic result_valid;
  logic east_tx_valid;
  logic east_rx_ready;
  logic west_tx_valid;
  logic west_rx_ready;
  logic reg_ack;

  cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .load_valid(1'b0),
    .load_ready(load_ready),
    .load_data('0),
    .result_valid(result_valid),
    .result_ready(1'b0),
    .result_data(),
    .east_tx_valid(east_tx_valid),
    .east_tx_ready(1'b0),
    .east_tx_data(),
    .east_rx_valid(1'b0),
    .east_rx_ready(east_rx_ready),
    .east_rx_data('0),
    .west_tx_valid(west_tx_valid),
    .west_tx_ready(1'b0),
    .west_tx_data(),
    .west_rx_valid(1'b0),
    .west_rx_ready(west_rx_ready),
    .west_rx_data('0),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_rdata(),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  wire [6:0] control = {load_ready, result_valid, east_tx_valid, east_rx_ready, west_tx_valid, west_rx_ready, reg_ack};
  string names [7] = '{"load_ready", "result_valid", "east_tx_valid", "east_rx_ready", "west_tx_valid",
                       "west_rx_ready", "reg_ack"};

  int samples = 0;
  int unknown = 0;
  realtime first_unknown = -1.0;

  // Every control output is sampled at each clk edge from the end of the
  // minimum reset length on, through the release and the idle cycles after it.
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  end

  always @(negedge clk) begin
    if ($realtime >= RESET_LENGTH) begin
      samples++;
      if ($isunknown(control)) begin
        if (unknown < 5) begin
          foreach (names[index]) begin
            if ($isunknown(control[6 - index])) begin
              $display("%0.3f ns: %s is %b", $realtime, names[index], control[6 - index]);
            end
          end
        end
        if (unknown == 0) first_unknown = $realtime;
        unknown++;
      end
    end
  end

  initial begin
    #(RESET_LENGTH + CYCLES_AFTER * CLK_PERIOD);
    if (samples == 0) begin
      $display("FAIL reset_four_state: no sample taken");
      $error("reset four-state check did not sample");
    end else if (unknown == 0) begin
      $display("PASS reset_four_state: 7 control outputs known in all %0d samples from %0.1f ns (reset low %0.1f ns)",
               samples, RESET_LENGTH, RESET_LENGTH);
    end else begin
      $display("FAIL reset_four_state: control outputs unknown in %0d of %0d samples, first at %0.3f ns (reset low %0.1f ns)",
               unknown, samples, first_unknown, RESET_LENGTH);
      $error("control outputs unknown after reset");
    end
    $finish;
  end
endmodule
