// Cluster ports as seen by the testbench
interface cluster_bus;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic load_valid;
  logic load_ready;
  logic [127:0] load_data;
  logic result_valid;
  logic result_ready;
  logic [63:0] result_data;
  logic east_tx_valid;
  logic [63:0] east_tx_data;
  logic east_rx_valid;
  logic east_rx_ready;
  logic [63:0] east_rx_data;
  logic west_tx_valid;
  logic west_tx_ready;
  logic east_tx_ready_drive;
  logic west_rx_valid_drive;
  logic [63:0] west_rx_data_drive;
  logic [63:0] west_tx_data;
  logic west_rx_ready;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // east transmit looped back into west receive; the testbench module does the switching
  logic loopback;

endinterface
