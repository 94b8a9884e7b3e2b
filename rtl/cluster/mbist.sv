// March C- memory test over all instruction SRAMs in parallel. The controller
// issues one operation per cycle: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
// down(r1,w0), up(r0). An operation reaches the SRAM pins one cycle after it
// is issued and its read data returns one cycle later, where every SRAM's word
// is compared on its own against all zeros or all ones. Each tile's group of
// SRAMs has its own copy of the compare controls, loaded a cycle ahead, so
// that the compare and the fail bits stay beside the SRAMs.
module mbist
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [GLOBAL_LANES-1:0][63:0] read_data,

  // operation for the pin registers
  output logic request,
  output logic write,
  output logic [7:0] address,
  output logic pattern,

  // status
  output logic busy,
  output logic done,
  output logic pass,
  output logic [GLOBAL_LANES-1:0] fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic busy_q;
  logic issuing_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic second_q;
  logic done_q;
  logic pass_q;
  logic [GLOBAL_LANES-1:0] fail_q;
  logic read_pins_q;
  logic expect_pins_q;
  logic read_data_q;
  logic [TILES-1:0] compare_q;
  logic [TILES-1:0] expect_data_q;
  logic clear_fail_q;
  logic down;
  logic paired;
  logic last_operation;
  logic last_address;
  logic first_value;
  logic [2:0] next_element;

  // element decode
  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign paired = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign first_value = (element_q == 3'd2) || (element_q == 3'd4);
  assign last_operation = !paired || second_q;
  assign last_address = down ? (address_q == 8'h00) : (address_q == 8'hFF);
  assign next_element = element_q + 3'd1;

  // operation issue
  assign request = issuing_q;
  assign write = (element_q == 3'd0) || (paired && second_q);
  assign pattern = paired ? (second_q ? !first_value : first_value) : 1'b0;
  assign address = address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      issuing_q <= 1'b0;
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      issuing_q <= 1'b1;
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
    end else if (issuing_q) begin
      if (!last_operation) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!last_address) begin
          address_q <= down ? address_q - 8'd1 : address_q + 8'd1;
        end else if (element_q == LAST_ELEMENT) begin
          issuing_q <= 1'b0;
        end else begin
          element_q <= next_element;
          address_q <= ((next_element == 3'd3) || (next_element == 3'd4)) ? 8'hFF : 8'h00;
        end
      end
    end else if (busy_q && !read_pins_q && !read_data_q) begin
      busy_q <= 1'b0;
    end
  end

  // compare two cycles after issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pins_q <= 1'b0;
      expect_pins_q <= 1'b0;
      read_data_q <= 1'b0;
      compare_q <= '0;
      expect_data_q <= '0;
    end else begin
      read_pins_q <= request && !write;
      expect_pins_q <= pattern;
      read_data_q <= read_pins_q;
      compare_q <= {TILES{read_pins_q}};
      expect_data_q <= {TILES{expect_pins_q}};
    end
  end

  // The fail bits lie along the whole spine, so they clear a cycle after the
  // start. No compare can fall in that cycle, and no register read can see it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_fail_q <= 1'b0;
    end else begin
      clear_fail_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_fail_q) begin
      fail_q <= '0;
    end else begin
      for (int g = 0; g < GLOBAL_LANES; g++) begin
        if (compare_q[g / LANES] && (expect_data_q[g / LANES] ? !(&read_data[g]) : (|read_data[g]))) begin
          fail_q[g] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      pass_q <= 1'b0;
    end else if (start) begin
      done_q <= 1'b0;
      pass_q <= 1'b0;
    end else begin
      if (busy_q && !issuing_q && !read_pins_q && !read_data_q) begin
        done_q <= 1'b1;
        pass_q <= !(|fail_q);
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign pass = pass_q;
  assign fail = fail_q;

endmodule
