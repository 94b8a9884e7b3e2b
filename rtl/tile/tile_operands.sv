// Staging and operand registers of the operand slots. A bank read made in a
// pass before the last is kept in its slot's staging register, which loads
// during the hold. The operand registers that feed X load only in an issue
// cycle, every slot at once, so X's operands never change while its word
// waits. The import words arrive late from the exchange, so they join at the
// last gate before each operand register rather than in the crossbar.
module tile_operands
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic [LANES-1:0] operand_clk,
  input  logic early_pass,
  input  logic [SLOTS-1:0] slot_read,
  input  logic [SLOTS-1:0] slot_now,
  input  logic [SLOTS-1:0][1:0] slot_import,
  input  logic [SLOTS-1:0][31:0] crossbar_data,
  input  logic [63:0] import_word,
  output logic [SLOTS-1:0][31:0] operand
);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic stage_clk;
    logic [31:0] staged;
    logic [31:0] local_data;
    logic [31:0] imported;
    logic [31:0] held;

    // staging register
    clock_gate u_stage_gate (
      .clk(clk),
      .enable(early_pass & slot_now[s]),
      .test_enable(test_mode),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      staged <= crossbar_data[s];
    end

    // Bypass, import and zero operands cannot change during the hold, so only
    // bank reads of earlier passes come from staging.
    assign local_data = (slot_read[s] & ~slot_now[s]) ? staged : crossbar_data[s];

    // A slot reads an import word only when it reads no bank, so the OR adds
    // nothing to a bank or bypass operand.
    assign imported = ({32{slot_import[s][0]}} & import_word[31:0])
                    | ({32{slot_import[s][1]}} & import_word[63:32]);

    always_ff @(posedge operand_clk[s/4]) begin
      held <= local_data | imported;
    end

    assign operand[s] = held;
  end

endmodule
