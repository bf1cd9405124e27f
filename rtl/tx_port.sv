module tx_port
  import rpb_pkg::*;
(
  input  logic         pclk,
  input  logic         port_reset,
  input  logic         port_held,

  // FIFO read side
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  cell_info_t   rd_info,
  input  logic [1:0]   rd_beat,
  output logic         rd_take,

  // transmit pins
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [1:0]   tx_dw,
  output logic [11:0]  tx_seq,
  output logic [10:0]  tx_len,
  output logic         tx_replay,
  output logic [31:0]  tx_lcrc,
  output logic         tx_nullify,
  output logic         dl_reset,
  output logic         retrain,

  // DLLP pins
  input  logic         dllp_valid,
  output logic         dllp_ready,
  input  logic         dllp_nak,
  input  logic [11:0]  dllp_seq,

  // core side of the ACK/NAK and retrain crossings
  input  logic         core_clk,
  input  logic         core_reset,
  output logic         ack_valid,
  output logic [11:0]  ack_seq,
  output logic         ack_nak,
  input  logic         retrain_req
);

endmodule
