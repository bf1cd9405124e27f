// Asynchronous cell FIFO between the core and one port. Each entry holds a
// whole cell in flops written in core_clk through its own clock gate, and the
// port reads it back beat by beat through a mux. The pointers are Gray coded
// modulo 2 x DEPTH and cross through two-flop synchronizers. A small
// handshake between the two sides holds the read side and clears the write
// side around a reset of either domain.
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
  input  logic         tx_down,
  output logic         port_held,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output cell_info_t   rd_info,
  output logic [1:0]   rd_beat,
  input  logic         rd_take
);

  function automatic int bits_for(input int count);
    int bits;
    bits = 0;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int IndexBits = bits_for(DEPTH);
  localparam int PointerBits = bits_for(2 * DEPTH);

  // The 2 x DEPTH codes are taken from the middle of the reflected Gray
  // sequence, so the wrap from the last code to the first flips one bit too.
  localparam int Offset = ((1 << PointerBits) - 2 * DEPTH) / 2;

  typedef logic [IndexBits-1:0] index_t;
  typedef logic [PointerBits-1:0] pointer_t;

  function automatic pointer_t gray_code(input logic lap, input index_t index);
    pointer_t count;
    count = pointer_t'(index) + pointer_t'(Offset) + (lap ? pointer_t'(DEPTH) : pointer_t'(0));
    return count ^ (count >> 1);
  endfunction

  localparam pointer_t ClearedCode = gray_code(1'b0, index_t'(0));
  localparam pointer_t ClearedFullCode = gray_code(1'b1, index_t'(0));

  // Settle count in core cycles between clearing the write pointer and the
  // release. It lets the cleared pointer reach pclk before the release does,
  // and lets an acknowledgement from before a core reset drain out of the
  // synchronizer, so that only a fresh one is trusted.
  localparam logic [2:0] SettleCycles = 3'd7;

  // crossings
  pointer_t wr_gray;
  pointer_t wr_gray_sync;
  pointer_t rd_gray;
  pointer_t rd_gray_sync;
  logic     core_hold;
  logic     core_hold_sync;
  logic     held;
  logic     read_hold;
  logic     down_request;
  logic     held_sync;
  logic     down_request_sync;
  logic     down_ack;
  logic     down_ack_sync;

  sync_cell #(
    .WIDTH (PointerBits)
  ) u_wr_gray_sync (
    .clk (pclk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  sync_cell #(
    .WIDTH (PointerBits)
  ) u_rd_gray_sync (
    .clk (core_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  sync_cell u_core_hold_sync (
    .clk (pclk),
    .d   (core_hold),
    .q   (core_hold_sync)
  );

  sync_cell u_held_sync (
    .clk (core_clk),
    .d   (held),
    .q   (held_sync)
  );

  sync_cell u_down_request_sync (
    .clk (core_clk),
    .d   (down_request),
    .q   (down_request_sync)
  );

  sync_cell u_down_ack_sync (
    .clk (pclk),
    .d   (down_ack),
    .q   (down_ack_sync)
  );

  // core side of the reset handshake
  // port_down and core_hold encode three states: up (0, 0), holding the port
  // while the write side is cleared (1, 1) and released, waiting for the
  // port to confirm (1, 0).
  logic       clearing;
  logic [2:0] settle_count;
  logic       release_port;

  assign clearing = port_down && core_hold && held_sync && flush_done;
  assign release_port = clearing && !down_request_sync && (settle_count == SettleCycles || down_ack);

  always_ff @(posedge core_clk) begin
    if (core_reset || !clearing) begin
      settle_count <= '0;
    end else begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // A port's request is acknowledged only after a full settle count of
  // holding, so the hold that the port sees alongside it is not stale.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      down_ack <= 1'b0;
    end else begin
      down_ack <= clearing && down_request_sync && (down_ack || settle_count == SettleCycles);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_down <= 1'b1;
      core_hold <= 1'b1;
    end else if (!port_down) begin
      port_down <= down_request_sync;
      core_hold <= down_request_sync;
    end else if (core_hold) begin
      core_hold <= !release_port;
    end else begin
      port_down <= held_sync || down_request_sync;
      core_hold <= down_request_sync;
    end
  end

  // write pointer
  // No reset here: during a core reset the pointer keeps its value until the
  // read side is held, because an early jump could make the port see cells.
  index_t   wr_index;
  logic     wr_lap;
  pointer_t wr_full_gray;
  logic     wr_wrap;
  index_t   wr_index_next;
  logic     wr_lap_next;
  logic     write;

  assign write = wr_valid && wr_ready && !port_down && !core_reset;
  assign wr_wrap = wr_index == index_t'(DEPTH - 1);
  assign wr_index_next = wr_wrap ? index_t'(0) : wr_index + 1'b1;
  assign wr_lap_next = wr_lap ^ wr_wrap;

  always_ff @(posedge core_clk) begin
    if (clearing) begin
      wr_index <= '0;
      wr_lap <= 1'b0;
      wr_gray <= ClearedCode;
      wr_full_gray <= ClearedFullCode;
    end else if (write) begin
      wr_index <= wr_index_next;
      wr_lap <= wr_lap_next;
      wr_gray <= gray_code(wr_lap_next, wr_index_next);
      wr_full_gray <= gray_code(!wr_lap_next, wr_index_next);
    end
  end

  // room for a cell
  // Registered so that the sequencer's read request starts from a flop. The
  // read pointer is then one cycle older, which only delays the refill of a
  // full FIFO by a cycle. A port that is down is kept out by the write itself.
  pointer_t full_gray_next;

  always_comb begin
    if (clearing) begin
      full_gray_next = ClearedFullCode;
    end else if (write) begin
      full_gray_next = gray_code(!wr_lap_next, wr_index_next);
    end else begin
      full_gray_next = wr_full_gray;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= rd_gray_sync != full_gray_next;
    end
  end

  // cell storage
  logic [3:0][127:0] cell_data [DEPTH];
  cell_info_t        cell_info [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic              entry_clock;
    logic [3:0][127:0] data;
    cell_info_t        info;

    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (write && wr_index == index_t'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= wr_data;
      info <= wr_info;
    end

    assign cell_data[entry] = data;
    assign cell_info[entry] = info;
  end

  // port side of the reset handshake
  // read_hold rises with the port reset or with the core's hold, holds the
  // read and transmit sides, and falls only once the core has held and then
  // released the port. held, the level that the core takes as read side
  // clear, rises only while read_hold is up and the transmit side is down
  // (tx_down, the port's dl_reset), so never while a nullified beat still
  // waits for the PHY, and falls with read_hold. down_request asks the core
  // for that cycle and is a four-phase handshake with down_ack: it stays up
  // while the port reset lasts and until the acknowledge, and a new one
  // waits until the old acknowledge has fallen. A port reset in that gap is
  // kept in down_wanted.
  logic down_wanted;
  logic request_start;
  logic hold_next;

  assign port_held = read_hold || port_reset;
  assign request_start = (port_reset || down_wanted) && !down_ack_sync;
  assign hold_next = port_reset || core_hold_sync || down_request || down_wanted;

  always_ff @(posedge pclk) begin
    read_hold <= hold_next;
    held <= hold_next && tx_down;
    down_wanted <= !down_request && (port_reset || down_wanted) && down_ack_sync;
    if (down_request) begin
      down_request <= port_reset || !down_ack_sync;
    end else begin
      down_request <= request_start;
    end
  end

  // read pointer and beat mux
  // The mux is steered by one-hot copies of the entry and beat, kept beside
  // the binary pointer, because a decoded select would fan out to 4k inputs.
  index_t           rd_index;
  logic             rd_lap;
  logic             rd_wrap;
  index_t           rd_index_next;
  logic             rd_lap_next;
  logic [DEPTH-1:0] rd_entry;
  logic [3:0]       rd_beat_select;

  assign rd_valid = !port_held && wr_gray_sync != rd_gray;
  assign rd_wrap = rd_index == index_t'(DEPTH - 1);
  assign rd_index_next = rd_wrap ? index_t'(0) : rd_index + 1'b1;
  assign rd_lap_next = rd_lap ^ rd_wrap;

  always_comb begin
    rd_data = '0;
    rd_info = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_info = rd_info | (rd_entry[entry] ? cell_info[entry] : '0);
      for (int beat = 0; beat < 4; beat++) begin
        rd_data = rd_data | ((rd_entry[entry] && rd_beat_select[beat]) ? cell_data[entry][beat] : '0);
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (port_held) begin
      rd_index <= '0;
      rd_lap <= 1'b0;
      rd_gray <= ClearedCode;
      rd_entry <= DEPTH'(1);
      rd_beat <= '0;
      rd_beat_select <= 4'b0001;
    end else if (rd_take) begin
      if (rd_beat == rd_info.last_beat) begin
        rd_index <= rd_index_next;
        rd_lap <= rd_lap_next;
        rd_gray <= gray_code(rd_lap_next, rd_index_next);
        rd_entry <= {rd_entry[DEPTH-2:0], rd_entry[DEPTH-1]};
        rd_beat <= '0;
        rd_beat_select <= 4'b0001;
      end else begin
        rd_beat <= rd_beat + 1'b1;
        rd_beat_select <= {rd_beat_select[2:0], 1'b0};
      end
    end
  end

endmodule
