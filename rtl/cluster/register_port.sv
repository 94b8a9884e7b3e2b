// Register side of the register port. An access is captured, passed to the
// core as a request level and completed when the core's acknowledge comes
// back through a two-flop synchronizer. We drop the request as soon as the
// acknowledge is seen, whatever reg_req does, so that a core reset after that
// point cannot carry the access out a second time.
module register_port
(
  input  logic reg_clk,
  input  logic rst_n,
  input  logic port_enable,

  // port
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // to and from the core
  output logic request,
  output logic request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic acknowledge,
  input  logic [31:0] read_data
);

  logic acknowledge_seen;
  logic request_q;
  logic ack_q;
  logic start;
  logic finish;
  logic write_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  logic [31:0] read_data_q;

  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  // handshake
  assign start = reg_req && port_enable && !request_q && !ack_q && !acknowledge_seen;
  assign finish = request_q && acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end

      // reg_ack is this flop, and port_enable in its next value drops it one
      // cycle before the synchronized reset clears the port.
      ack_q <= port_enable && (finish || (ack_q && reg_req));
    end
  end

  // Payload and read data have no reset. The core can still be carrying out
  // the access when a register reset arrives.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      write_q <= reg_write;
      address_q <= reg_addr;
      write_data_q <= reg_wdata;
    end
    if (finish) begin
      read_data_q <= read_data;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = read_data_q;
  assign request = request_q;
  assign request_write = write_q;
  assign request_address = address_q;
  assign request_data = write_data_q;

endmodule
