// One register bank of 16 entries, two read ports and one write port, with
// the read schedule of its ports. A pass reads the two lowest entries still
// waiting, port 0 the lower one. The schedule starts from the present bits of
// the word in D and then works through what is left, on the pass clock, so the
// port selects are flops next to the read multiplexers.
module tile_bank
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic pass_clk,
  input  logic test_mode,
  input  logic early_pass,
  input  logic [ENTRIES-1:0] present,
  input  logic write_enable,
  input  logic [3:0] write_entry,
  input  logic [31:0] write_data,
  output logic [1:0][3:0] port_address,
  output logic [1:0] port_valid,
  output logic waiting_three,
  output logic waiting_five,
  output logic [1:0][31:0] read_data
);

  // Flags whether at least the given number (one to five) of the entry bits
  // are set, by a tree of pairs that counts up to five in thermometer code.
  function automatic logic at_least(input logic [ENTRIES-1:0] bits, input int number);
    logic [ENTRIES-1:0][4:0] node;
    logic [4:0] left;
    logic [4:0] right;
    for (int e = 0; e < ENTRIES; e++) begin
      node[e] = {4'b0, bits[e]};
    end
    for (int width = ENTRIES; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        left = node[2*i];
        right = node[2*i+1];
        for (int j = 0; j < 5; j++) begin
          node[i][j] = left[j] | right[j];
          for (int x = 0; x < j; x++) begin
            node[i][j] = node[i][j] | (left[x] & right[j-1-x]);
          end
        end
      end
    end
    return node[0][number-1];
  endfunction

  // Binary number of the set bit of a one-hot line
  function automatic logic [3:0] line_number(input logic [ENTRIES-1:0] line);
    logic [3:0] number;
    number = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      number = number | ({4{line[e]}} & 4'(e));
    end
    return number;
  endfunction

  // entries still to read, from the new word or left from the passes before
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] wanted;

  assign wanted = early_pass ? waiting : present;

  // Whether one and two wanted entries lie below each entry, as a prefix
  // over the entries, four steps deep.
  logic [ENTRIES-1:0] one_below;
  logic [ENTRIES-1:0] two_below;

  always_comb begin
    logic [ENTRIES-1:0] one;
    logic [ENTRIES-1:0] two;
    logic [ENTRIES-1:0] one_next;
    logic [ENTRIES-1:0] two_next;
    one = wanted;
    two = '0;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (e >= span) begin
          two_next[e] = two[e] | two[e-span] | (one[e] & one[e-span]);
          one_next[e] = one[e] | one[e-span];
        end else begin
          two_next[e] = two[e];
          one_next[e] = one[e];
        end
      end
      one = one_next;
      two = two_next;
    end
    one_below = one << 1;
    two_below = two << 1;
  end

  logic [ENTRIES-1:0] lowest;
  logic [ENTRIES-1:0] second;

  assign lowest = wanted & ~one_below;
  assign second = wanted & one_below & ~two_below;

  // port selects, addresses for the slots' match, and what is left
  logic [1:0][ENTRIES-1:0] read_select;

  always_ff @(posedge pass_clk) begin
    read_select[0] <= lowest;
    read_select[1] <= second;
    port_address[0] <= line_number(lowest);
    port_address[1] <= line_number(second);
    port_valid[0] <= |lowest;
    port_valid[1] <= |second;
    waiting <= wanted & two_below;
  end

  // whether entries remain after the coming pass, and after the one that follows
  assign waiting_three = at_least(waiting, 3);
  assign waiting_five = at_least(waiting, 5);

  // The write enable comes from X's flops alone. A word held in X writes the
  // same value in every held cycle, so the late hold never reaches these gates.
  logic bank_clk;

  clock_gate u_bank_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_mode),
    .gated_clk(bank_clk)
  );

  // entries, each behind its own clock gate
  logic [ENTRIES-1:0][31:0] entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic [31:0] stored;

    clock_gate u_entry_gate (
      .clk(bank_clk),
      .enable(write_entry == 4'(e)),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  // read ports, one-hot selects from flops, an idle port reads zero
  always_comb begin
    read_data = '0;
    for (int q = 0; q < 2; q++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        read_data[q] = read_data[q] | ({32{read_select[q][e]}} & entry[e]);
      end
    end
  end

endmodule
