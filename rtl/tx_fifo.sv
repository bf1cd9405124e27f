module tx_fifo
  import rpb_pkg::*;
#(
  parameter int DEPTH = 8
) (
  // write side
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [511:0] wr_data,
  input  cell_info_t   wr_info,

  // port state towards the sequencer
  output logic         port_down,
  input  logic         flush_done,

  // read side
  input  logic         pclk,
  input  logic         port_reset,
  output logic         port_held,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output cell_info_t   rd_info,
  output logic [1:0]   rd_beat,
  input  logic         rd_take
);

endmodule
