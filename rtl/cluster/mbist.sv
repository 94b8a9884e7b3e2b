// March C- memory test over all instruction SRAMs in parallel. The controller
// issues one operation per cycle: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
// down(r1,w0), up(r0). An operation reaches the SRAM pins one cycle after it
// is issued and its read data is compared a cycle later, word by word against
// all zeros or all ones. Each tile's group of SRAMs keeps its own compare
// controls, clear, fail bits and any-fail bit beside it, so that every signal
// that crosses the spine starts and ends at a register.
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
  logic gather_q;
  logic [TILES-1:0] compare_q;
  logic [TILES-1:0] expect_data_q;
  logic start_q;
  logic [TILES-1:0] clear_q;
  logic [TILES-1:0] group_fail_q;
  logic [GLOBAL_LANES-1:0] fail_copy_q;
  logic last_cycle;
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
    end else if (last_cycle) begin
      busy_q <= 1'b0;
    end
  end

  // compare two cycles after issue, group any-fail a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pins_q <= 1'b0;
      expect_pins_q <= 1'b0;
      read_data_q <= 1'b0;
      gather_q <= 1'b0;
      compare_q <= '0;
      expect_data_q <= '0;
    end else begin
      read_pins_q <= request && !write;
      expect_pins_q <= pattern;
      read_data_q <= read_pins_q;
      gather_q <= read_data_q;
      compare_q <= {TILES{read_pins_q}};
      expect_data_q <= {TILES{expect_pins_q}};
    end
  end

  assign last_cycle = busy_q && !issuing_q && !read_pins_q && !read_data_q && !gather_q;

  // The clear reaches each group through a register beside it, so the fail
  // bits clear at the second edge after the start and their copy for reads at
  // the third. The first compare comes about 250 cycles later, and the next
  // register access at least six, since it waits for this one's acknowledge
  // to pass both synchronizers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      clear_q <= '0;
    end else begin
      start_q <= start;
      clear_q <= {TILES{start_q}};
    end
  end

  // fail bits and any-fail per group
  for (genvar t = 0; t < TILES; t++) begin : g_group
    always_ff @(posedge clk) begin
      if (!rst_n || clear_q[t]) begin
        fail_q[t * LANES +: LANES] <= '0;
        group_fail_q[t] <= 1'b0;
      end else begin
        for (int k = 0; k < LANES; k++) begin
          if (compare_q[t] && (expect_data_q[t] ? !(&read_data[t * LANES + k]) : (|read_data[t * LANES + k]))) begin
            fail_q[t * LANES + k] <= 1'b1;
          end
        end
        group_fail_q[t] <= |fail_q[t * LANES +: LANES];
      end
    end
  end

  // copy for register reads, one cycle behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_copy_q <= '0;
    end else begin
      fail_copy_q <= fail_q;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      pass_q <= 1'b0;
    end else if (start) begin
      done_q <= 1'b0;
      pass_q <= 1'b0;
    end else if (last_cycle) begin
      done_q <= 1'b1;
      pass_q <= !(|group_fail_q);
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign pass = pass_q;
  assign fail = fail_copy_q;

endmodule
