// One evaluation lane in X: truth table, force, result register and bank write
module tile_lane
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic issue_clk,
  input  logic operand_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic advance,
  input  logic read_eval,
  input  logic read_force,
  input  logic read_write,
  input  logic [15:0] read_table,
  input  logic [4:0] read_dst,
  input  logic [3:0][31:0] operand,
  input  logic force_mask_write,
  input  logic force_value_write,
  input  logic [31:0] cfg_data,
  output logic [31:0] lane_result,
  output logic [1:0] bank_write,
  output logic [3:0] write_entry,
  output logic [31:0] result
);

  // X control
  logic execute_eval;
  logic execute_force;
  logic execute_write;

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      execute_eval <= 1'b0;
      execute_force <= 1'b0;
      execute_write <= 1'b0;
    end else begin
      execute_eval <= read_eval;
      execute_force <= read_force;
      execute_write <= read_write;
    end
  end

  // X word, on the clock of the lane's operands
  logic [15:0] truth_table;
  logic [4:0] dst;

  always_ff @(posedge operand_clk) begin
    truth_table <= read_table;
    dst <= read_dst;
  end

  // force registers
  logic mask_clk;
  logic value_clk;
  logic [31:0] force_mask;
  logic [31:0] force_value;

  clock_gate u_mask_gate (
    .clk(clk),
    .enable(force_mask_write | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      force_mask <= '0;
    end else begin
      force_mask <= cfg_data;
    end
  end

  clock_gate u_value_gate (
    .clk(clk),
    .enable(force_value_write | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (!rst_n) begin
      force_value <= '0;
    end else begin
      force_value <= cfg_data;
    end
  end

  // truth table, bitwise
  logic [31:0] table_out;

  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign table_out[i] = truth_table[{operand[3][i], operand[2][i], operand[1][i], operand[0][i]}];
  end

  // force
  logic [31:0] forced_bits;

  assign forced_bits = force_mask & {32{execute_force}};
  assign lane_result = (table_out & ~forced_bits) | (force_value & forced_bits);

  // bank write at the end of X, repeated in every held cycle
  assign bank_write[0] = execute_write & ~dst[4];
  assign bank_write[1] = execute_write & dst[4];
  assign write_entry = dst[3:0];

  // Result register, kept inverted. The cell library's flops only have an
  // inverting output, so holding the complement lets the flop drive the
  // result port with no gate after it.
  logic result_clk;
  logic [31:0] result_n;

  clock_gate u_result_gate (
    .clk(clk),
    .enable((advance & execute_eval) | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_n <= '1;
    end else begin
      result_n <= ~lane_result;
    end
  end

  assign result = ~result_n;

endmodule
