// Baikal-RPB: transmit buffer and replay engine of one switch station
module baikal_rpb
  import rpb_pkg::*;
#(
  parameter int FIFO_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk0,
  input  logic         pclk1,
  input  logic         pclk2,
  input  logic         pclk3,
  input  logic         pclk0_rst_n,
  input  logic         pclk1_rst_n,
  input  logic         pclk2_rst_n,
  input  logic         pclk3_rst_n,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // crossbar write channel
  input  logic         xbar_valid,
  input  logic         xbar_sop,
  input  logic [3:0]   xbar_mask,
  input  logic [10:0]  xbar_len_dw,
  input  logic [511:0] xbar_data,
  output logic         xbar_stop_req,
  input  logic         xbar_stop_ack,

  // completions
  output logic         xbar_cpl_valid,
  output logic         xbar_cpl_error,
  output logic [31:0]  xbar_cpl_data,

  // credit channel
  output logic         xbar_credit_valid,
  output logic         xbar_credit_init,
  output logic [1:0]   xbar_credit_kind,
  output logic [1:0]   xbar_credit_port,
  output logic [8:0]   xbar_credit_count,
  input  logic         xbar_reclaim_valid,
  input  logic [1:0]   xbar_reclaim_port,
  input  logic [8:0]   xbar_reclaim_count,

  // port 0
  output logic         port0_tx_valid,
  input  logic         port0_tx_ready,
  output logic [127:0] port0_tx_data,
  output logic         port0_tx_sop,
  output logic         port0_tx_eop,
  output logic [1:0]   port0_tx_dw,
  output logic [11:0]  port0_tx_seq,
  output logic [10:0]  port0_tx_len,
  output logic         port0_tx_replay,
  output logic [31:0]  port0_tx_lcrc,
  output logic         port0_tx_nullify,
  output logic         port0_dl_reset,
  output logic         port0_retrain,
  input  logic         port0_dllp_valid,
  output logic         port0_dllp_ready,
  input  logic         port0_dllp_nak,
  input  logic [11:0]  port0_dllp_seq,

  // port 1
  output logic         port1_tx_valid,
  input  logic         port1_tx_ready,
  output logic [127:0] port1_tx_data,
  output logic         port1_tx_sop,
  output logic         port1_tx_eop,
  output logic [1:0]   port1_tx_dw,
  output logic [11:0]  port1_tx_seq,
  output logic [10:0]  port1_tx_len,
  output logic         port1_tx_replay,
  output logic [31:0]  port1_tx_lcrc,
  output logic         port1_tx_nullify,
  output logic         port1_dl_reset,
  output logic         port1_retrain,
  input  logic         port1_dllp_valid,
  output logic         port1_dllp_ready,
  input  logic         port1_dllp_nak,
  input  logic [11:0]  port1_dllp_seq,

  // port 2
  output logic         port2_tx_valid,
  input  logic         port2_tx_ready,
  output logic [127:0] port2_tx_data,
  output logic         port2_tx_sop,
  output logic         port2_tx_eop,
  output logic [1:0]   port2_tx_dw,
  output logic [11:0]  port2_tx_seq,
  output logic [10:0]  port2_tx_len,
  output logic         port2_tx_replay,
  output logic [31:0]  port2_tx_lcrc,
  output logic         port2_tx_nullify,
  output logic         port2_dl_reset,
  output logic         port2_retrain,
  input  logic         port2_dllp_valid,
  output logic         port2_dllp_ready,
  input  logic         port2_dllp_nak,
  input  logic [11:0]  port2_dllp_seq,

  // port 3
  output logic         port3_tx_valid,
  input  logic         port3_tx_ready,
  output logic [127:0] port3_tx_data,
  output logic         port3_tx_sop,
  output logic         port3_tx_eop,
  output logic [1:0]   port3_tx_dw,
  output logic [11:0]  port3_tx_seq,
  output logic [10:0]  port3_tx_len,
  output logic         port3_tx_replay,
  output logic [31:0]  port3_tx_lcrc,
  output logic         port3_tx_nullify,
  output logic         port3_dl_reset,
  output logic         port3_retrain,
  input  logic         port3_dllp_valid,
  output logic         port3_dllp_ready,
  input  logic         port3_dllp_nak,
  input  logic [11:0]  port3_dllp_seq
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // per-port pins as arrays
  logic [3:0]         pclk;
  logic [3:0]         pclk_rst_n;
  logic [3:0]         tx_valid;
  logic [3:0]         tx_ready;
  logic [3:0][127:0]  tx_data;
  logic [3:0]         tx_sop;
  logic [3:0]         tx_eop;
  logic [3:0][1:0]    tx_dw;
  logic [3:0][11:0]   tx_seq;
  logic [3:0][10:0]   tx_len;
  logic [3:0]         tx_replay;
  logic [3:0][31:0]   tx_lcrc;
  logic [3:0]         tx_nullify;
  logic [3:0]         dl_reset;
  logic [3:0]         retrain;
  logic [3:0]         dllp_valid;
  logic [3:0]         dllp_ready;
  logic [3:0]         dllp_nak;
  logic [3:0][11:0]   dllp_seq;

  // port 0 pins
  assign pclk[0] = pclk0;
  assign pclk_rst_n[0] = pclk0_rst_n;
  assign tx_ready[0] = port0_tx_ready;
  assign dllp_valid[0] = port0_dllp_valid;
  assign dllp_nak[0] = port0_dllp_nak;
  assign dllp_seq[0] = port0_dllp_seq;
  assign port0_tx_valid = tx_valid[0];
  assign port0_tx_data = tx_data[0];
  assign port0_tx_sop = tx_sop[0];
  assign port0_tx_eop = tx_eop[0];
  assign port0_tx_dw = tx_dw[0];
  assign port0_tx_seq = tx_seq[0];
  assign port0_tx_len = tx_len[0];
  assign port0_tx_replay = tx_replay[0];
  assign port0_tx_lcrc = tx_lcrc[0];
  assign port0_tx_nullify = tx_nullify[0];
  assign port0_dl_reset = dl_reset[0];
  assign port0_retrain = retrain[0];
  assign port0_dllp_ready = dllp_ready[0];

  // port 1 pins
  assign pclk[1] = pclk1;
  assign pclk_rst_n[1] = pclk1_rst_n;
  assign tx_ready[1] = port1_tx_ready;
  assign dllp_valid[1] = port1_dllp_valid;
  assign dllp_nak[1] = port1_dllp_nak;
  assign dllp_seq[1] = port1_dllp_seq;
  assign port1_tx_valid = tx_valid[1];
  assign port1_tx_data = tx_data[1];
  assign port1_tx_sop = tx_sop[1];
  assign port1_tx_eop = tx_eop[1];
  assign port1_tx_dw = tx_dw[1];
  assign port1_tx_seq = tx_seq[1];
  assign port1_tx_len = tx_len[1];
  assign port1_tx_replay = tx_replay[1];
  assign port1_tx_lcrc = tx_lcrc[1];
  assign port1_tx_nullify = tx_nullify[1];
  assign port1_dl_reset = dl_reset[1];
  assign port1_retrain = retrain[1];
  assign port1_dllp_ready = dllp_ready[1];

  // port 2 pins
  assign pclk[2] = pclk2;
  assign pclk_rst_n[2] = pclk2_rst_n;
  assign tx_ready[2] = port2_tx_ready;
  assign dllp_valid[2] = port2_dllp_valid;
  assign dllp_nak[2] = port2_dllp_nak;
  assign dllp_seq[2] = port2_dllp_seq;
  assign port2_tx_valid = tx_valid[2];
  assign port2_tx_data = tx_data[2];
  assign port2_tx_sop = tx_sop[2];
  assign port2_tx_eop = tx_eop[2];
  assign port2_tx_dw = tx_dw[2];
  assign port2_tx_seq = tx_seq[2];
  assign port2_tx_len = tx_len[2];
  assign port2_tx_replay = tx_replay[2];
  assign port2_tx_lcrc = tx_lcrc[2];
  assign port2_tx_nullify = tx_nullify[2];
  assign port2_dl_reset = dl_reset[2];
  assign port2_retrain = retrain[2];
  assign port2_dllp_ready = dllp_ready[2];

  // port 3 pins
  assign pclk[3] = pclk3;
  assign pclk_rst_n[3] = pclk3_rst_n;
  assign tx_ready[3] = port3_tx_ready;
  assign dllp_valid[3] = port3_dllp_valid;
  assign dllp_nak[3] = port3_dllp_nak;
  assign dllp_seq[3] = port3_dllp_seq;
  assign port3_tx_valid = tx_valid[3];
  assign port3_tx_data = tx_data[3];
  assign port3_tx_sop = tx_sop[3];
  assign port3_tx_eop = tx_eop[3];
  assign port3_tx_dw = tx_dw[3];
  assign port3_tx_seq = tx_seq[3];
  assign port3_tx_len = tx_len[3];
  assign port3_tx_replay = tx_replay[3];
  assign port3_tx_lcrc = tx_lcrc[3];
  assign port3_tx_nullify = tx_nullify[3];
  assign port3_dl_reset = dl_reset[3];
  assign port3_retrain = retrain[3];
  assign port3_dllp_ready = dllp_ready[3];

  // resets
  logic       core_reset;
  logic [3:0] port_reset;

  reset_sync u_core_rsync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  // settings and status
  logic [3:0]      tx_enable;
  logic            timer_enable;
  logic [15:0]     replay_timeout;
  logic [3:0]      port_down;
  logic [3:0]      flush_done;
  logic [3:0][1:0] replay_num;
  logic [3:0]      replay_event;
  logic [3:0]      rollover_event;
  logic [3:0]      ignored_event;
  logic [9:0]      free_count;

  // write port
  logic         alloc_valid;
  logic [1:0]   alloc_refs;
  cell_t        alloc_cell;
  logic [511:0] write_data;
  logic         prev_due;
  cell_t        prev_cell;
  logic         last_due;
  logic [5:0]   last_bytes;
  logic [3:0]   enq_valid;
  logic [10:0]  enq_len;
  logic [3:0]   writing;
  logic         link_valid;
  cell_t        link_from;
  cell_t        link_to;
  logic         cfg_valid;
  logic [7:0]   cfg_addr;
  logic         cfg_write;
  logic [15:0]  cfg_wdata;
  logic [3:0]   drop_cell_credit;
  logic [3:0]   drop_tlp_credit;

  write_port u_write_port (
    .clk              (core_clk),
    .reset            (core_reset),
    .xbar_valid       (xbar_valid),
    .xbar_sop         (xbar_sop),
    .xbar_mask        (xbar_mask),
    .xbar_len_dw      (xbar_len_dw),
    .xbar_data        (xbar_data),
    .stop_req         (xbar_stop_req),
    .port_down        (port_down),
    .alloc_valid      (alloc_valid),
    .alloc_refs       (alloc_refs),
    .alloc_cell       (alloc_cell),
    .write_data       (write_data),
    .prev_due         (prev_due),
    .prev_cell        (prev_cell),
    .last_due         (last_due),
    .last_bytes       (last_bytes),
    .enq_valid        (enq_valid),
    .enq_len          (enq_len),
    .writing          (writing),
    .link_valid       (link_valid),
    .link_from        (link_from),
    .link_to          (link_to),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_write        (cfg_write),
    .cfg_wdata        (cfg_wdata),
    .drop_cell_credit (drop_cell_credit),
    .drop_tlp_credit  (drop_tlp_credit)
  );

  // allocator and arbiter
  logic [3:0]        read_req;
  cell_t [3:0]       read_cell;
  logic [3:0]        read_grant;
  logic              read_valid;
  cell_t             granted_cell;
  logic              drop_valid;
  cell_t             drop_cell;
  logic [2:0]        bank_ce;
  logic [2:0]        bank_we;
  logic [2:0][7:0]   bank_addr;
  logic [2:0][511:0] bank_read_data;
  logic [511:0]      read_data;
  logic [2:0]        write_taken;
  logic [2:0][7:0]   write_rows;
  logic              taken_valid;
  cell_t             taken_cell;

  cell_allocator u_allocator (
    .clk         (core_clk),
    .reset       (core_reset),
    .alloc_valid (alloc_valid),
    .alloc_refs  (alloc_refs),
    .alloc_cell  (alloc_cell),
    .write_taken (write_taken),
    .write_rows  (write_rows),
    .taken_valid (taken_valid),
    .taken_cell  (taken_cell),
    .read_valid  (read_valid),
    .read_bank   (granted_cell[9:8]),
    .drop_valid  (drop_valid),
    .drop_cell   (drop_cell),
    .free_count  (free_count)
  );

  bank_arbiter u_bank_arbiter (
    .clk            (core_clk),
    .reset          (core_reset),
    .read_req       (read_req),
    .read_cell      (read_cell),
    .read_grant     (read_grant),
    .read_valid     (read_valid),
    .granted_cell   (granted_cell),
    .write_taken    (write_taken),
    .write_rows     (write_rows),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_read_data (bank_read_data),
    .read_data      (read_data)
  );

  // cell banks
  sram_256x256 u_bank0_lo (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data[255:0]),
    .rdata (bank_read_data[0][255:0])
  );

  sram_256x256 u_bank0_hi (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data[511:256]),
    .rdata (bank_read_data[0][511:256])
  );

  sram_256x256 u_bank1_lo (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data[255:0]),
    .rdata (bank_read_data[1][255:0])
  );

  sram_256x256 u_bank1_hi (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data[511:256]),
    .rdata (bank_read_data[1][511:256])
  );

  sram_256x256 u_bank2_lo (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data[255:0]),
    .rdata (bank_read_data[2][255:0])
  );

  sram_256x256 u_bank2_hi (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data[511:256]),
    .rdata (bank_read_data[2][511:256])
  );

  // metadata
  cell_t            meta_next;
  logic             meta_ok;
  logic [1:0]       meta_a_read_en;
  logic [6:0]       meta_a_read_addr;
  logic [1:0][63:0] meta_a_read_data;
  logic [1:0]       meta_b_read_en;
  logic [6:0]       meta_b_read_addr;
  logic [1:0][63:0] meta_b_read_data;
  logic [1:0]       meta_write_en;
  logic [1:0][6:0]  meta_write_addr;
  logic [1:0][63:0] meta_write_data;
  logic [1:0][63:0] meta_write_mask;

  cell_metadata u_metadata (
    .clk         (core_clk),
    .reset       (core_reset),
    .prev_due    (prev_due),
    .prev_cell   (prev_cell),
    .prev_next   (alloc_cell),
    .last_due    (last_due),
    .last_cell   (alloc_cell),
    .last_bytes  (last_bytes),
    .taken_valid (taken_valid),
    .taken_cell  (taken_cell),
    .read_valid  (read_valid),
    .read_cell   (granted_cell),
    .read_next   (meta_next),
    .read_ok     (meta_ok),
    .a_read_en   (meta_a_read_en),
    .a_read_addr (meta_a_read_addr),
    .a_read_data (meta_a_read_data),
    .write_en    (meta_write_en),
    .write_addr  (meta_write_addr),
    .write_data  (meta_write_data),
    .write_mask  (meta_write_mask)
  );

  sram_128x64_2p u_meta_a0 (
    .clk     (core_clk),
    .rd_en   (meta_a_read_en[0]),
    .rd_addr (meta_a_read_addr),
    .rd_data (meta_a_read_data[0]),
    .wr_en   (meta_write_en[0]),
    .wr_addr (meta_write_addr[0]),
    .wr_data (meta_write_data[0]),
    .wr_mask (meta_write_mask[0])
  );

  sram_128x64_2p u_meta_a1 (
    .clk     (core_clk),
    .rd_en   (meta_a_read_en[1]),
    .rd_addr (meta_a_read_addr),
    .rd_data (meta_a_read_data[1]),
    .wr_en   (meta_write_en[1]),
    .wr_addr (meta_write_addr[1]),
    .wr_data (meta_write_data[1]),
    .wr_mask (meta_write_mask[1])
  );

  sram_128x64_2p u_meta_b0 (
    .clk     (core_clk),
    .rd_en   (meta_b_read_en[0]),
    .rd_addr (meta_b_read_addr),
    .rd_data (meta_b_read_data[0]),
    .wr_en   (meta_write_en[0]),
    .wr_addr (meta_write_addr[0]),
    .wr_data (meta_write_data[0]),
    .wr_mask (meta_write_mask[0])
  );

  sram_128x64_2p u_meta_b1 (
    .clk     (core_clk),
    .rd_en   (meta_b_read_en[1]),
    .rd_addr (meta_b_read_addr),
    .rd_data (meta_b_read_data[1]),
    .wr_en   (meta_write_en[1]),
    .wr_addr (meta_write_addr[1]),
    .wr_data (meta_write_data[1]),
    .wr_mask (meta_write_mask[1])
  );

  // free walk
  logic [3:0]      job_valid;
  cell_t [3:0]     job_head;
  logic [3:0][7:0] job_cells;
  logic [3:0]      job_ready;
  logic [3:0]      walk_cell_credit;

  free_walk u_free_walk (
    .clk            (core_clk),
    .reset          (core_reset),
    .job_valid      (job_valid),
    .job_head       (job_head),
    .job_cells      (job_cells),
    .job_ready      (job_ready),
    .meta_read_en   (meta_b_read_en),
    .meta_read_addr (meta_b_read_addr),
    .meta_read_data (meta_b_read_data),
    .drop_valid     (drop_valid),
    .drop_cell      (drop_cell),
    .credit_return  (walk_cell_credit)
  );

  // configuration and credits
  logic [3:0] ring_tlp_credit;

  config_regs u_config (
    .clk                (core_clk),
    .reset              (core_reset),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_write          (cfg_write),
    .cfg_wdata          (cfg_wdata),
    .xbar_cpl_valid     (xbar_cpl_valid),
    .xbar_cpl_error     (xbar_cpl_error),
    .xbar_cpl_data      (xbar_cpl_data),
    .xbar_credit_valid  (xbar_credit_valid),
    .xbar_credit_init   (xbar_credit_init),
    .xbar_credit_kind   (xbar_credit_kind),
    .xbar_credit_port   (xbar_credit_port),
    .xbar_credit_count  (xbar_credit_count),
    .xbar_reclaim_valid (xbar_reclaim_valid),
    .xbar_reclaim_port  (xbar_reclaim_port),
    .xbar_reclaim_count (xbar_reclaim_count),
    .xbar_stop_req      (xbar_stop_req),
    .xbar_stop_ack      (xbar_stop_ack),
    .tx_enable          (tx_enable),
    .timer_enable       (timer_enable),
    .replay_timeout     (replay_timeout),
    .port_down          (port_down),
    .replay_num         (replay_num),
    .replay_event       (replay_event),
    .rollover_event     (rollover_event),
    .ignored_event      (ignored_event),
    .free_count         (free_count),
    .walk_cell_credit   (walk_cell_credit),
    .drop_cell_credit   (drop_cell_credit),
    .ring_tlp_credit    (ring_tlp_credit),
    .drop_tlp_credit    (drop_tlp_credit)
  );

  // replay rings
  logic [3:0]       ring_en;
  logic [3:0]       ring_write;
  logic [3:0][7:0]  ring_addr;
  logic [3:0][31:0] ring_wdata;
  logic [3:0][31:0] ring_rdata;

  sram_256x32 u_ring0 (
    .clk   (core_clk),
    .ce    (ring_en[0]),
    .we    (ring_write[0]),
    .addr  (ring_addr[0]),
    .wdata (ring_wdata[0]),
    .rdata (ring_rdata[0])
  );

  sram_256x32 u_ring1 (
    .clk   (core_clk),
    .ce    (ring_en[1]),
    .we    (ring_write[1]),
    .addr  (ring_addr[1]),
    .wdata (ring_wdata[1]),
    .rdata (ring_rdata[1])
  );

  sram_256x32 u_ring2 (
    .clk   (core_clk),
    .ce    (ring_en[2]),
    .we    (ring_write[2]),
    .addr  (ring_addr[2]),
    .wdata (ring_wdata[2]),
    .rdata (ring_rdata[2])
  );

  sram_256x32 u_ring3 (
    .clk   (core_clk),
    .ce    (ring_en[3]),
    .we    (ring_write[3]),
    .addr  (ring_addr[3]),
    .wdata (ring_wdata[3]),
    .rdata (ring_rdata[3])
  );

  // port slices
  logic [3:0]         fifo_valid;
  logic [3:0]         fifo_ready;
  cell_info_t [3:0]   fifo_info;
  logic [3:0]         port_held;
  logic [3:0]         rd_valid;
  logic [3:0][127:0]  rd_data;
  cell_info_t [3:0]   rd_info;
  logic [3:0][1:0]    rd_beat;
  logic [3:0]         rd_take;
  logic [3:0]         ack_valid;
  seq_t [3:0]         ack_seq;
  logic [3:0]         ack_nak;
  logic [3:0]         retrain_req;

  // port 0
  reset_sync u_p0_rsync (
    .clk   (pclk[0]),
    .rst_n (pclk_rst_n[0]),
    .reset (port_reset[0])
  );

  port_sequencer u_sequencer0 (
    .clk            (core_clk),
    .reset          (core_reset),
    .tx_enable      (tx_enable[0]),
    .timer_enable   (timer_enable),
    .replay_timeout (replay_timeout),
    .enq_valid      (enq_valid[0]),
    .enq_head       (alloc_cell),
    .enq_len        (enq_len),
    .writing        (writing[0]),
    .link_valid     (link_valid),
    .link_from      (link_from),
    .link_to        (link_to),
    .read_req       (read_req[0]),
    .read_cell      (read_cell[0]),
    .read_grant     (read_grant[0]),
    .meta_next      (meta_next),
    .meta_ok        (meta_ok),
    .fifo_valid     (fifo_valid[0]),
    .fifo_ready     (fifo_ready[0]),
    .fifo_info      (fifo_info[0]),
    .port_down      (port_down[0]),
    .flush_done     (flush_done[0]),
    .ring_en        (ring_en[0]),
    .ring_write     (ring_write[0]),
    .ring_addr      (ring_addr[0]),
    .ring_wdata     (ring_wdata[0]),
    .ring_rdata     (ring_rdata[0]),
    .ack_valid      (ack_valid[0]),
    .ack_seq        (ack_seq[0]),
    .ack_nak        (ack_nak[0]),
    .retrain_req    (retrain_req[0]),
    .job_valid      (job_valid[0]),
    .job_head       (job_head[0]),
    .job_cells      (job_cells[0]),
    .job_ready      (job_ready[0]),
    .tlp_credit     (ring_tlp_credit[0]),
    .replay_num     (replay_num[0]),
    .replay_event   (replay_event[0]),
    .rollover_event (rollover_event[0]),
    .ignored_event  (ignored_event[0])
  );

  tx_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo0 (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .wr_valid   (fifo_valid[0]),
    .wr_ready   (fifo_ready[0]),
    .wr_data    (read_data),
    .wr_info    (fifo_info[0]),
    .port_down  (port_down[0]),
    .flush_done (flush_done[0]),
    .pclk       (pclk[0]),
    .port_reset (port_reset[0]),
    .tx_down    (dl_reset[0]),
    .port_held  (port_held[0]),
    .rd_valid   (rd_valid[0]),
    .rd_data    (rd_data[0]),
    .rd_info    (rd_info[0]),
    .rd_beat    (rd_beat[0]),
    .rd_take    (rd_take[0])
  );

  tx_port u_port0 (
    .pclk        (pclk[0]),
    .port_reset  (port_reset[0]),
    .port_held   (port_held[0]),
    .rd_valid    (rd_valid[0]),
    .rd_data     (rd_data[0]),
    .rd_info     (rd_info[0]),
    .rd_beat     (rd_beat[0]),
    .rd_take     (rd_take[0]),
    .tx_valid    (tx_valid[0]),
    .tx_ready    (tx_ready[0]),
    .tx_data     (tx_data[0]),
    .tx_sop      (tx_sop[0]),
    .tx_eop      (tx_eop[0]),
    .tx_dw       (tx_dw[0]),
    .tx_seq      (tx_seq[0]),
    .tx_len      (tx_len[0]),
    .tx_replay   (tx_replay[0]),
    .tx_lcrc     (tx_lcrc[0]),
    .tx_nullify  (tx_nullify[0]),
    .dl_reset    (dl_reset[0]),
    .retrain     (retrain[0]),
    .dllp_valid  (dllp_valid[0]),
    .dllp_ready  (dllp_ready[0]),
    .dllp_nak    (dllp_nak[0]),
    .dllp_seq    (dllp_seq[0]),
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .ack_valid   (ack_valid[0]),
    .ack_seq     (ack_seq[0]),
    .ack_nak     (ack_nak[0]),
    .retrain_req (retrain_req[0])
  );

  // port 1
  reset_sync u_p1_rsync (
    .clk   (pclk[1]),
    .rst_n (pclk_rst_n[1]),
    .reset (port_reset[1])
  );

  port_sequencer u_sequencer1 (
    .clk            (core_clk),
    .reset          (core_reset),
    .tx_enable      (tx_enable[1]),
    .timer_enable   (timer_enable),
    .replay_timeout (replay_timeout),
    .enq_valid      (enq_valid[1]),
    .enq_head       (alloc_cell),
    .enq_len        (enq_len),
    .writing        (writing[1]),
    .link_valid     (link_valid),
    .link_from      (link_from),
    .link_to        (link_to),
    .read_req       (read_req[1]),
    .read_cell      (read_cell[1]),
    .read_grant     (read_grant[1]),
    .meta_next      (meta_next),
    .meta_ok        (meta_ok),
    .fifo_valid     (fifo_valid[1]),
    .fifo_ready     (fifo_ready[1]),
    .fifo_info      (fifo_info[1]),
    .port_down      (port_down[1]),
    .flush_done     (flush_done[1]),
    .ring_en        (ring_en[1]),
    .ring_write     (ring_write[1]),
    .ring_addr      (ring_addr[1]),
    .ring_wdata     (ring_wdata[1]),
    .ring_rdata     (ring_rdata[1]),
    .ack_valid      (ack_valid[1]),
    .ack_seq        (ack_seq[1]),
    .ack_nak        (ack_nak[1]),
    .retrain_req    (retrain_req[1]),
    .job_valid      (job_valid[1]),
    .job_head       (job_head[1]),
    .job_cells      (job_cells[1]),
    .job_ready      (job_ready[1]),
    .tlp_credit     (ring_tlp_credit[1]),
    .replay_num     (replay_num[1]),
    .replay_event   (replay_event[1]),
    .rollover_event (rollover_event[1]),
    .ignored_event  (ignored_event[1])
  );

  tx_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo1 (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .wr_valid   (fifo_valid[1]),
    .wr_ready   (fifo_ready[1]),
    .wr_data    (read_data),
    .wr_info    (fifo_info[1]),
    .port_down  (port_down[1]),
    .flush_done (flush_done[1]),
    .pclk       (pclk[1]),
    .port_reset (port_reset[1]),
    .tx_down    (dl_reset[1]),
    .port_held  (port_held[1]),
    .rd_valid   (rd_valid[1]),
    .rd_data    (rd_data[1]),
    .rd_info    (rd_info[1]),
    .rd_beat    (rd_beat[1]),
    .rd_take    (rd_take[1])
  );

  tx_port u_port1 (
    .pclk        (pclk[1]),
    .port_reset  (port_reset[1]),
    .port_held   (port_held[1]),
    .rd_valid    (rd_valid[1]),
    .rd_data     (rd_data[1]),
    .rd_info     (rd_info[1]),
    .rd_beat     (rd_beat[1]),
    .rd_take     (rd_take[1]),
    .tx_valid    (tx_valid[1]),
    .tx_ready    (tx_ready[1]),
    .tx_data     (tx_data[1]),
    .tx_sop      (tx_sop[1]),
    .tx_eop      (tx_eop[1]),
    .tx_dw       (tx_dw[1]),
    .tx_seq      (tx_seq[1]),
    .tx_len      (tx_len[1]),
    .tx_replay   (tx_replay[1]),
    .tx_lcrc     (tx_lcrc[1]),
    .tx_nullify  (tx_nullify[1]),
    .dl_reset    (dl_reset[1]),
    .retrain     (retrain[1]),
    .dllp_valid  (dllp_valid[1]),
    .dllp_ready  (dllp_ready[1]),
    .dllp_nak    (dllp_nak[1]),
    .dllp_seq    (dllp_seq[1]),
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .ack_valid   (ack_valid[1]),
    .ack_seq     (ack_seq[1]),
    .ack_nak     (ack_nak[1]),
    .retrain_req (retrain_req[1])
  );

  // port 2
  reset_sync u_p2_rsync (
    .clk   (pclk[2]),
    .rst_n (pclk_rst_n[2]),
    .reset (port_reset[2])
  );

  port_sequencer u_sequencer2 (
    .clk            (core_clk),
    .reset          (core_reset),
    .tx_enable      (tx_enable[2]),
    .timer_enable   (timer_enable),
    .replay_timeout (replay_timeout),
    .enq_valid      (enq_valid[2]),
    .enq_head       (alloc_cell),
    .enq_len        (enq_len),
    .writing        (writing[2]),
    .link_valid     (link_valid),
    .link_from      (link_from),
    .link_to        (link_to),
    .read_req       (read_req[2]),
    .read_cell      (read_cell[2]),
    .read_grant     (read_grant[2]),
    .meta_next      (meta_next),
    .meta_ok        (meta_ok),
    .fifo_valid     (fifo_valid[2]),
    .fifo_ready     (fifo_ready[2]),
    .fifo_info      (fifo_info[2]),
    .port_down      (port_down[2]),
    .flush_done     (flush_done[2]),
    .ring_en        (ring_en[2]),
    .ring_write     (ring_write[2]),
    .ring_addr      (ring_addr[2]),
    .ring_wdata     (ring_wdata[2]),
    .ring_rdata     (ring_rdata[2]),
    .ack_valid      (ack_valid[2]),
    .ack_seq        (ack_seq[2]),
    .ack_nak        (ack_nak[2]),
    .retrain_req    (retrain_req[2]),
    .job_valid      (job_valid[2]),
    .job_head       (job_head[2]),
    .job_cells      (job_cells[2]),
    .job_ready      (job_ready[2]),
    .tlp_credit     (ring_tlp_credit[2]),
    .replay_num     (replay_num[2]),
    .replay_event   (replay_event[2]),
    .rollover_event (rollover_event[2]),
    .ignored_event  (ignored_event[2])
  );

  tx_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo2 (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .wr_valid   (fifo_valid[2]),
    .wr_ready   (fifo_ready[2]),
    .wr_data    (read_data),
    .wr_info    (fifo_info[2]),
    .port_down  (port_down[2]),
    .flush_done (flush_done[2]),
    .pclk       (pclk[2]),
    .port_reset (port_reset[2]),
    .tx_down    (dl_reset[2]),
    .port_held  (port_held[2]),
    .rd_valid   (rd_valid[2]),
    .rd_data    (rd_data[2]),
    .rd_info    (rd_info[2]),
    .rd_beat    (rd_beat[2]),
    .rd_take    (rd_take[2])
  );

  tx_port u_port2 (
    .pclk        (pclk[2]),
    .port_reset  (port_reset[2]),
    .port_held   (port_held[2]),
    .rd_valid    (rd_valid[2]),
    .rd_data     (rd_data[2]),
    .rd_info     (rd_info[2]),
    .rd_beat     (rd_beat[2]),
    .rd_take     (rd_take[2]),
    .tx_valid    (tx_valid[2]),
    .tx_ready    (tx_ready[2]),
    .tx_data     (tx_data[2]),
    .tx_sop      (tx_sop[2]),
    .tx_eop      (tx_eop[2]),
    .tx_dw       (tx_dw[2]),
    .tx_seq      (tx_seq[2]),
    .tx_len      (tx_len[2]),
    .tx_replay   (tx_replay[2]),
    .tx_lcrc     (tx_lcrc[2]),
    .tx_nullify  (tx_nullify[2]),
    .dl_reset    (dl_reset[2]),
    .retrain     (retrain[2]),
    .dllp_valid  (dllp_valid[2]),
    .dllp_ready  (dllp_ready[2]),
    .dllp_nak    (dllp_nak[2]),
    .dllp_seq    (dllp_seq[2]),
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .ack_valid   (ack_valid[2]),
    .ack_seq     (ack_seq[2]),
    .ack_nak     (ack_nak[2]),
    .retrain_req (retrain_req[2])
  );

  // port 3
  reset_sync u_p3_rsync (
    .clk   (pclk[3]),
    .rst_n (pclk_rst_n[3]),
    .reset (port_reset[3])
  );

  port_sequencer u_sequencer3 (
    .clk            (core_clk),
    .reset          (core_reset),
    .tx_enable      (tx_enable[3]),
    .timer_enable   (timer_enable),
    .replay_timeout (replay_timeout),
    .enq_valid      (enq_valid[3]),
    .enq_head       (alloc_cell),
    .enq_len        (enq_len),
    .writing        (writing[3]),
    .link_valid     (link_valid),
    .link_from      (link_from),
    .link_to        (link_to),
    .read_req       (read_req[3]),
    .read_cell      (read_cell[3]),
    .read_grant     (read_grant[3]),
    .meta_next      (meta_next),
    .meta_ok        (meta_ok),
    .fifo_valid     (fifo_valid[3]),
    .fifo_ready     (fifo_ready[3]),
    .fifo_info      (fifo_info[3]),
    .port_down      (port_down[3]),
    .flush_done     (flush_done[3]),
    .ring_en        (ring_en[3]),
    .ring_write     (ring_write[3]),
    .ring_addr      (ring_addr[3]),
    .ring_wdata     (ring_wdata[3]),
    .ring_rdata     (ring_rdata[3]),
    .ack_valid      (ack_valid[3]),
    .ack_seq        (ack_seq[3]),
    .ack_nak        (ack_nak[3]),
    .retrain_req    (retrain_req[3]),
    .job_valid      (job_valid[3]),
    .job_head       (job_head[3]),
    .job_cells      (job_cells[3]),
    .job_ready      (job_ready[3]),
    .tlp_credit     (ring_tlp_credit[3]),
    .replay_num     (replay_num[3]),
    .replay_event   (replay_event[3]),
    .rollover_event (rollover_event[3]),
    .ignored_event  (ignored_event[3])
  );

  tx_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo3 (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .wr_valid   (fifo_valid[3]),
    .wr_ready   (fifo_ready[3]),
    .wr_data    (read_data),
    .wr_info    (fifo_info[3]),
    .port_down  (port_down[3]),
    .flush_done (flush_done[3]),
    .pclk       (pclk[3]),
    .port_reset (port_reset[3]),
    .tx_down    (dl_reset[3]),
    .port_held  (port_held[3]),
    .rd_valid   (rd_valid[3]),
    .rd_data    (rd_data[3]),
    .rd_info    (rd_info[3]),
    .rd_beat    (rd_beat[3]),
    .rd_take    (rd_take[3])
  );

  tx_port u_port3 (
    .pclk        (pclk[3]),
    .port_reset  (port_reset[3]),
    .port_held   (port_held[3]),
    .rd_valid    (rd_valid[3]),
    .rd_data     (rd_data[3]),
    .rd_info     (rd_info[3]),
    .rd_beat     (rd_beat[3]),
    .rd_take     (rd_take[3]),
    .tx_valid    (tx_valid[3]),
    .tx_ready    (tx_ready[3]),
    .tx_data     (tx_data[3]),
    .tx_sop      (tx_sop[3]),
    .tx_eop      (tx_eop[3]),
    .tx_dw       (tx_dw[3]),
    .tx_seq      (tx_seq[3]),
    .tx_len      (tx_len[3]),
    .tx_replay   (tx_replay[3]),
    .tx_lcrc     (tx_lcrc[3]),
    .tx_nullify  (tx_nullify[3]),
    .dl_reset    (dl_reset[3]),
    .retrain     (retrain[3]),
    .dllp_valid  (dllp_valid[3]),
    .dllp_ready  (dllp_ready[3]),
    .dllp_nak    (dllp_nak[3]),
    .dllp_seq    (dllp_seq[3]),
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .ack_valid   (ack_valid[3]),
    .ack_seq     (ack_seq[3]),
    .ack_nak     (ack_nak[3]),
    .retrain_req (retrain_req[3])
  );

endmodule
