package rpb_pkg;

  localparam int CellBits = 512;
  localparam int BeatBits = 128;
  localparam int Cells = 768;
  localparam int Ports = 4;

  // cell index {bank, row}
  typedef logic [9:0] cell_t;
  typedef logic [11:0] seq_t;

  // sideband of one FIFO entry (one cell)
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [1:0]  last_beat;
    logic [1:0]  last_dw;
    logic        replay;
    logic [11:0] seq;
    logic [10:0] len_dw;
  } cell_info_t;

endpackage
