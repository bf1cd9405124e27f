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

  // metadata entry, one 21-bit lane of a register-file word
  typedef struct packed {
    logic [3:0]  spare;
    logic        last;
    logic [5:0]  bytes;
    cell_t       next;
  } meta_entry_t;

  // replay ring entry
  typedef struct packed {
    logic [10:0] spare;
    logic [10:0] len_dw;
    cell_t       head;
  } ring_entry_t;

  // cells of a TLP of len_dw DW
  function automatic logic [7:0] cell_count(input logic [10:0] len_dw);
    return 8'(len_dw[10:4]) + 8'(len_dw[3:0] != 4'd0);
  endfunction

  // first request after the last grant, of four
  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] index;
    logic [1:0] winner;
    winner = last;
    for (int offset = 4; offset >= 1; offset--) begin
      index = last + 2'(offset);
      if (request[index]) begin
        winner = index;
      end
    end
    return winner;
  endfunction

endpackage
