// Scan shift through every chain of a final netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  `include "chains.svh"

`ifdef CLUSTER
  localparam string LEVEL = "cluster";
`else
  localparam string LEVEL = "tile";
`endif
  localparam int LONGEST = max_length();
  localparam int CYCLES = 2 * LONGEST + 2;

  function automatic int max_length();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  // both clocks at the 100 MHz shift rate
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef CLUSTER
  cluster dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .load_valid(1'b0),
    .load_ready(),
    .load_data('0),
    .result_valid(),
    .result_ready(1'b0),
    .result_data(),
    .east_tx_valid(),
    .east_tx_ready(1'b0),
    .east_tx_data(),
    .east_rx_valid(1'b0),
    .east_rx_ready(),
    .east_rx_data('0),
    .west_tx_valid(),
    .west_tx_ready(1'b0),
    .west_tx_data(),
    .west_rx_valid(1'b0),
    .west_rx_ready(),
    .west_rx_data('0),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .hold(1'b0),
    .instr_valid(1'b0),
    .instr('0),
    .import_word('0),
    .cfg_valid(1'b0),
    .cfg_addr('0),
    .cfg_data('0),
    .hold_req(),
    .result(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // One pattern bit a chain a cycle from a 32-bit LFSR each. The first
  // LENGTH bits fill the chain, and every one of them must come out.
  logic [31:0] lfsr [CHAINS];
  bit pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    int bits_checked;
    int chains_wrong;

    foreach (lfsr[chain]) begin
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      foreach (lfsr[chain]) begin
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
      @(posedge clk);
      @(negedge clk);
      foreach (lfsr[chain]) begin
        automatic int first = cycle - CHAIN_LENGTH[chain] + 1;
        if (first >= 0 && first < CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][first] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3) begin
              $display("chain %0d bit %0d: scan_out %b, expected %b", chain, first, scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
      end
    end

    bits_checked = 0;
    chains_wrong = 0;
    foreach (checked[chain]) begin
      bits_checked += checked[chain];
      if (CHAIN_LENGTH[chain] == 0) begin
        chains_wrong++;
        $display("chain %0d: not traced from scan_in to scan_out", chain);
      end else if (wrong[chain] != 0 || checked[chain] != CHAIN_LENGTH[chain]) begin
        chains_wrong++;
        $display("chain %0d: %0d of %0d bits wrong", chain, wrong[chain], CHAIN_LENGTH[chain]);
      end
    end
    if (OFF_CHAINS != 0) begin
      $display("%0d of %0d scan flops are on no chain", OFF_CHAINS, SCAN_FLOPS);
    end
    if (chains_wrong == 0 && OFF_CHAINS == 0) begin
      $display("PASS scan_shift %s: %0d chains, all %0d scan flops, %0d bits shifted through, longest chain %0d",
               LEVEL, CHAINS, SCAN_FLOPS, bits_checked, LONGEST);
    end else begin
      $display("FAIL scan_shift %s: %0d of %0d chains lose or change bits, %0d of %0d scan flops on no chain",
               LEVEL, chains_wrong, CHAINS, OFF_CHAINS, SCAN_FLOPS);
      $error("scan shift failed");
    end
    $finish;
  end
endmodule
