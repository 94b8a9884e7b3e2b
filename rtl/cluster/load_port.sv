// Load port. LOAD_PTR bit 31 decides whether a beat carries two instruction
// words for one lane pair or four words for the vector queue. An instruction
// beat is dropped with an error unless the sequencer is stopped, the memory
// test is idle and no RUN or MBIST is being accepted in the same cycle. An
// accepted beat is registered here with its pointer for one cycle, so that
// load_valid ends at this port, and the sequencer's pin registers write it in
// the cycle after. The load path counts as not empty for both cycles. A
// vector beat is registered here too and pushed into the vector queue in the
// cycle after it moves, so that load_valid and load_data end at this port.
module load_port
  import husavik_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,

  // port
  input  logic load_valid,
  output logic load_ready,
  input  logic [127:0] load_data,

  // LOAD_PTR
  input  logic pointer_write,
  input  logic pointer_vector,
  input  logic [7 + $clog2(GLOBAL_LANES / 2):0] pointer_position,
  output logic [31:0] pointer,

  // interlocks
  input  logic running,
  input  logic mbist_busy,
  input  logic command_start,
  input  logic vector_room_one,
  input  logic vector_room_two,

  // vector queue
  output logic vector_push,
  output logic [127:0] vector_push_data,

  // instruction write
  output logic write_request,
  output logic [7:0] write_address,
  output logic [$clog2(GLOBAL_LANES / 2)-1:0] write_pair,
  output logic [TILES-1:0][1:0][63:0] write_words,
  output logic load_pending,
  output logic beat_error
);

  localparam int PAIRS = GLOBAL_LANES / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);

  logic vector_type_q;
  logic [PAIR_BITS-1:0] pair_q;
  logic [7:0] address_q;
  logic ready_q;
  logic pending_q;
  logic [1:0][63:0] words_q;
  logic [TILES-1:0][1:0][63:0] write_words_q;
  logic beat_q;
  logic [PAIR_BITS-1:0] beat_pair_q;
  logic [7:0] beat_address_q;
  logic accepted;
  logic transfer;
  logic instruction_beat;
  logic vector_type_next;
  logic vector_transfer;
  logic vector_beat_q;
  logic vector_room;

  // beat decode
  assign load_ready = ready_q;
  assign transfer = load_valid && load_ready;
  assign instruction_beat = transfer && !vector_type_q;
  assign accepted = instruction_beat && !running && !mbist_busy && !command_start;
  assign beat_error = instruction_beat && !accepted;
  assign vector_transfer = transfer && vector_type_q;
  assign vector_type_next = pointer_write ? pointer_vector : vector_type_q;

  // A vector beat that moves in this cycle enters the queue only in the
  // next, after the staged one, so it needs a second free entry.
  assign vector_room = vector_transfer ? vector_room_two : vector_room_one;

  // pointer and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_type_q <= 1'b0;
      pair_q <= '0;
      address_q <= '0;
      ready_q <= 1'b0;
      pending_q <= 1'b0;
      beat_q <= 1'b0;
      vector_beat_q <= 1'b0;
      beat_pair_q <= '0;
      beat_address_q <= '0;
    end else begin
      if (pointer_write) begin
        vector_type_q <= pointer_vector;
        {pair_q, address_q} <= pointer_position;
      end else if (accepted) begin
        address_q <= address_q + 8'd1;

        // A pair past the last, as LOAD_PTR may be written, matches no SRAM
        // and wraps to pair 0 like the last one.
        if (address_q == 8'hFF) begin
          pair_q <= (pair_q >= PAIR_BITS'(PAIRS - 1)) ? '0 : pair_q + PAIR_BITS'(1);
        end
      end

      // load_ready is this flop. Taking port_enable into its next value drops
      // it one cycle before the synchronized reset clears the port.
      ready_q <= port_enable && (!vector_type_next || vector_room);
      beat_q <= accepted;
      vector_beat_q <= vector_transfer;
      beat_pair_q <= pair_q;
      beat_address_q <= address_q;
      pending_q <= beat_q;
    end
  end

  // The staged words load in every cycle, since they are read only in the
  // cycle after a transfer. No enable then reaches the 128 flops from the
  // port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_q <= '0;
    end else begin
      words_q <= load_data;
    end
  end

  // Each tile's SRAM group takes its write words from a copy of its own,
  // which is placed beside the group. The copies reach the SRAMs only with a
  // write strobe, so they have no reset, which would span the whole spine.
  always_ff @(posedge clk) begin
    if (beat_q) begin
      for (int t = 0; t < TILES; t++) begin
        write_words_q[t] <= words_q;
      end
    end
  end

  assign pointer = {vector_type_q, (23 - PAIR_BITS)'(0), pair_q, address_q};
  assign vector_push = vector_beat_q;
  assign vector_push_data = words_q;
  assign write_request = beat_q;
  assign write_address = beat_address_q;
  assign write_pair = beat_pair_q;
  assign write_words = write_words_q;
  assign load_pending = beat_q || pending_q;

endmodule
