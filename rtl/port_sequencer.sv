// Data link transmit side of one port. TLPs get the next sequence number and
// wait in an 8-entry queue until the replay ring (index seq[7:0]) has a free
// cycle. The transmit walk reads one cell every third cycle at most and writes
// it into the port FIFO two cycles after the grant. ACKs release TLPs to the
// free walk, NAKs and timeouts resend the unacknowledged ones from the ring.
module port_sequencer
  import rpb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // configuration
  input  logic        tx_enable,
  input  logic        timer_enable,
  input  logic [15:0] replay_timeout,

  // write port
  input  logic        enq_valid,
  input  cell_t       enq_head,
  input  logic [10:0] enq_len,
  input  logic        writing,
  input  logic        link_valid,
  input  cell_t       link_from,
  input  cell_t       link_to,

  // cell read through the bank arbiter
  output logic        read_req,
  output cell_t       read_cell,
  input  logic        read_grant,
  input  cell_t       meta_next,
  input  logic        meta_ok,

  // tx_fifo write side
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output cell_info_t  fifo_info,
  input  logic        port_down,
  output logic        flush_done,

  // replay ring
  output logic        ring_en,
  output logic        ring_write,
  output logic [7:0]  ring_addr,
  output logic [31:0] ring_wdata,
  input  logic [31:0] ring_rdata,

  // ACK/NAK from tx_port
  input  logic        ack_valid,
  input  seq_t        ack_seq,
  input  logic        ack_nak,
  output logic        retrain_req,

  // release to the free walk
  output logic        job_valid,
  output cell_t       job_head,
  output logic [7:0]  job_cells,
  input  logic        job_ready,

  // credits and counters
  output logic        tlp_credit,
  output logic [1:0]  replay_num,
  output logic        replay_event,
  output logic        rollover_event,
  output logic        ignored_event
);

  // sequence pointers
  seq_t enq_seq;
  seq_t ring_tail;
  seq_t send_seq;
  seq_t acked_seq;
  seq_t rel_seq;

  // enqueue queue, slot seq[2:0]
  cell_t [7:0]      queue_head;
  logic [7:0][10:0] queue_len;

  // next TLP to start
  logic        desc_valid;
  seq_t        desc_seq;
  cell_t       desc_head;
  logic [10:0] desc_len;
  logic        desc_replay;
  logic        fetch_pending;
  seq_t        fetch_seq;
  logic        fetch_replay;

  // TLP in transmission
  logic        tx_active;
  seq_t        tx_seq;
  logic [10:0] tx_len;
  logic        tx_replay;
  logic [7:0]  tx_left;
  cell_t       cur_cell;
  logic        cur_sent;
  logic        nxt_known;
  cell_t       nxt_cell;

  // reads in flight
  logic        issue1;
  logic        issue2;
  logic        sop1;
  logic        sop2;
  logic        eop1;
  logic        eop2;

  // replay state
  logic        replay_pending;
  logic        replaying;
  seq_t        replay_seq;
  logic        timer_running;
  logic        timer_wait;
  logic [15:0] timer_count;

  logic        release_pending;

  // ACK and NAK, range checks registered first because they are long
  logic ack_hit;
  seq_t ack_value;
  logic ack_is_nak;
  logic ack_in_range;
  seq_t ack_offset;
  seq_t ack_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_hit <= 1'b0;
    end else begin
      ack_hit <= ack_valid && !port_down;
    end
  end

  always_ff @(posedge clk) begin
    ack_value <= ack_seq;
    ack_is_nak <= ack_nak;
    ack_in_range <= seq_t'(ack_seq - acked_seq) < seq_t'(send_seq - acked_seq);
    ack_offset <= ack_seq - acked_seq;
    ack_before <= ack_seq - acked_seq - 12'd1;
  end

  logic ack_progress;
  seq_t new_acked;
  seq_t new_oldest;
  seq_t sent_last;
  logic all_acked;

  assign ack_progress = ack_hit && !port_down && ack_in_range && ack_offset != 12'd0;
  assign new_acked = ack_progress ? ack_value : acked_seq;
  assign new_oldest = ack_progress ? ack_value + 12'd1 : acked_seq + 12'd1;
  assign sent_last = send_seq - 12'd1;
  assign all_acked = ack_progress ? ack_value == sent_last : acked_seq == sent_last;

  // replay triggers
  logic timer_fire;
  logic nak_replay;
  logic trigger;
  logic counted;
  logic [1:0] replay_base;

  assign timer_fire = timer_running && timer_enable && timer_count == 16'd1 && !ack_progress;
  assign nak_replay = ack_hit && ack_in_range && ack_is_nak && !all_acked;
  assign trigger = (nak_replay || timer_fire) && !port_down;
  assign counted = trigger && !replay_pending;
  assign replay_base = ack_progress ? 2'd0 : replay_num;

  // start of a replay once the TLP in transmission is finished
  logic replay_begin;

  assign replay_begin = replay_pending && !tx_active && !port_down;

  // queue lookup, the queue never holds more than eight TLPs
  logic [3:0] queue_count;

  assign queue_count = enq_seq[3:0] - ring_tail[3:0];

  function automatic logic in_queue(input seq_t seq, input seq_t tail, input logic [3:0] count);
    seq_t offset;
    offset = seq - tail;
    return offset[11:4] == 8'd0 && offset[3:0] < count;
  endfunction

  // descriptor fetch
  seq_t fetch_target;
  logic fetch_open;
  logic fetch_need;
  logic fetch_queue;
  logic fetch_ring;
  logic bypass;

  assign fetch_target = replaying ? replay_seq : send_seq;
  assign fetch_open = replaying ? replay_seq != send_seq : send_seq != enq_seq;
  assign fetch_need = !desc_valid && !fetch_pending && !replay_pending && !port_down && fetch_open;
  assign fetch_queue = fetch_need && in_queue(fetch_target, ring_tail, queue_count);
  assign fetch_ring = fetch_need && !in_queue(fetch_target, ring_tail, queue_count);
  assign bypass = enq_valid && !desc_valid && !fetch_pending && !replay_pending && !replaying
               && send_seq == enq_seq;

  // release
  logic rel_open;
  logic rel_need;
  logic rel_queue;
  logic rel_ring;

  always_comb begin
    if (port_down) begin
      rel_open = rel_seq != enq_seq && !writing;
    end else begin
      rel_open = rel_seq != acked_seq + 12'd1 && !(tx_active && tx_seq == rel_seq);
    end
  end

  assign rel_need = !job_valid && !release_pending && rel_open;
  assign rel_queue = rel_need && in_queue(rel_seq, ring_tail, queue_count);
  assign rel_ring = rel_need && !in_queue(rel_seq, ring_tail, queue_count) && !fetch_ring;

  // queue drain into the ring
  logic drain;

  assign drain = ring_tail != enq_seq && !fetch_ring && !rel_ring;

  assign ring_en = fetch_ring || rel_ring || drain;
  assign ring_write = drain;
  assign tlp_credit = drain;

  always_comb begin
    if (fetch_ring) begin
      ring_addr = fetch_target[7:0];
    end else if (rel_ring) begin
      ring_addr = rel_seq[7:0];
    end else begin
      ring_addr = ring_tail[7:0];
    end
  end

  ring_entry_t ring_next;

  assign ring_next.spare = 11'd0;
  assign ring_next.len_dw = queue_len[ring_tail[2:0]];
  assign ring_next.head = queue_head[ring_tail[2:0]];
  assign ring_wdata = ring_next;

  ring_entry_t ring_entry;

  assign ring_entry = ring_entry_t'(ring_rdata);

  // cell reads
  logic  slot_free;
  logic  start_req;
  logic  next_req;
  logic  start;
  logic  link_hit;
  logic  watch_valid;
  cell_t watch_cell;
  logic [7:0] desc_cells;

  assign slot_free = !issue1 && !issue2 && fifo_ready && !port_down;
  assign start_req = !tx_active && desc_valid && tx_enable && !replay_pending && slot_free;
  assign next_req = tx_active && tx_left != 8'd0 && !cur_sent && slot_free;
  assign read_req = start_req || next_req;
  assign read_cell = tx_active ? cur_cell : desc_head;
  assign start = read_grant && !tx_active;
  assign desc_cells = cell_count(desc_len);

  // cell whose next pointer is awaited
  assign watch_valid = tx_active ? cur_sent || tx_left > 8'd1 : desc_valid && desc_cells != 8'd1;
  assign watch_cell = tx_active ? cur_cell : desc_head;
  assign link_hit = link_valid && watch_valid && link_from == watch_cell;

  // flush
  logic flush_ready;

  assign flush_ready = rel_seq == enq_seq && ring_tail == enq_seq && !job_valid
                    && !release_pending && !writing;

  // pointers and queue
  always_ff @(posedge clk) begin
    if (reset || (port_down && flush_ready)) begin
      enq_seq <= 12'd0;
      ring_tail <= 12'd0;
      send_seq <= 12'd0;
      acked_seq <= 12'd4095;
      rel_seq <= 12'd0;
    end else begin
      if (enq_valid) begin
        enq_seq <= enq_seq + 12'd1;
      end
      if (drain) begin
        ring_tail <= ring_tail + 12'd1;
      end
      if (start && !desc_replay) begin
        send_seq <= send_seq + 12'd1;
      end
      acked_seq <= new_acked;
      if (rel_queue || rel_ring) begin
        rel_seq <= rel_seq + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enq_valid) begin
      queue_head[enq_seq[2:0]] <= enq_head;
      queue_len[enq_seq[2:0]] <= enq_len;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_done <= 1'b1;
    end else begin
      flush_done <= port_down && (flush_done || flush_ready);
    end
  end

  // descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
      fetch_pending <= 1'b0;
    end else if (port_down || replay_begin) begin
      desc_valid <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      // A replay descriptor is dropped and fetched again after any ACK that
      // makes progress, so that a TLP acknowledged before it is sent again is
      // skipped.
      fetch_pending <= fetch_ring && !(replaying && ack_progress);
      if (start) begin
        desc_valid <= 1'b0;
      end else if (desc_valid && desc_replay && ack_progress) begin
        desc_valid <= 1'b0;
      end else if (fetch_pending) begin
        desc_valid <= !(fetch_replay && ack_progress);
      end else if (fetch_queue) begin
        desc_valid <= !(replaying && ack_progress);
      end else if (bypass) begin
        desc_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_ring) begin
      fetch_seq <= fetch_target;
      fetch_replay <= replaying;
    end
    if (fetch_pending) begin
      desc_seq <= fetch_seq;
      desc_head <= ring_entry.head;
      desc_len <= ring_entry.len_dw;
      desc_replay <= fetch_replay;
    end else if (fetch_queue) begin
      desc_seq <= fetch_target;
      desc_head <= queue_head[fetch_target[2:0]];
      desc_len <= queue_len[fetch_target[2:0]];
      desc_replay <= replaying;
    end else if (bypass) begin
      desc_seq <= enq_seq;
      desc_head <= enq_head;
      desc_len <= enq_len;
      desc_replay <= 1'b0;
    end
  end

  // transmit walk
  always_ff @(posedge clk) begin
    if (reset || port_down) begin
      tx_active <= 1'b0;
      cur_sent <= 1'b0;
      nxt_known <= 1'b0;
      issue1 <= 1'b0;
      issue2 <= 1'b0;
    end else begin
      issue1 <= read_grant;
      issue2 <= issue1;
      if (start) begin
        tx_active <= 1'b1;
      end else if (issue2 && eop2) begin
        tx_active <= 1'b0;
      end

      if (read_grant) begin
        nxt_known <= 1'b0;
        cur_sent <= !(nxt_known || link_hit)
                 && (start ? desc_cells != 8'd1 : tx_left != 8'd1);
      end else if (cur_sent) begin
        if (link_hit || (issue2 && meta_ok)) begin
          cur_sent <= 1'b0;
        end
      end else if (!tx_active && !desc_valid) begin
        nxt_known <= 1'b0;
      end else if (link_hit) begin
        nxt_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tx_seq <= desc_seq;
      tx_len <= desc_len;
      tx_replay <= desc_replay;
      tx_left <= desc_cells - 8'd1;
    end else if (read_grant) begin
      tx_left <= tx_left - 8'd1;
    end

    if (read_grant) begin
      if (nxt_known) begin
        cur_cell <= nxt_cell;
      end else if (link_hit) begin
        cur_cell <= link_to;
      end else begin
        cur_cell <= read_cell;
      end
    end else if (cur_sent) begin
      if (link_hit) begin
        cur_cell <= link_to;
      end else if (issue2 && meta_ok) begin
        cur_cell <= meta_next;
      end
    end
    if (link_hit && !nxt_known) begin
      nxt_cell <= link_to;
    end

    sop1 <= start;
    sop2 <= sop1;
    eop1 <= start ? desc_cells == 8'd1 : tx_left == 8'd1;
    eop2 <= eop1;
  end

  // FIFO write
  logic [3:0] len_last;

  assign len_last = tx_len[3:0] - 4'd1;
  assign fifo_valid = issue2 && !port_down;
  assign fifo_info.sop = sop2;
  assign fifo_info.eop = eop2;
  assign fifo_info.last_beat = eop2 ? len_last[3:2] : 2'd3;
  assign fifo_info.last_dw = eop2 ? len_last[1:0] : 2'd3;
  assign fifo_info.replay = tx_replay;
  assign fifo_info.seq = tx_seq;
  assign fifo_info.len_dw = tx_len;

  // replay and timer
  logic timer_restart;

  assign timer_restart = ack_progress || (issue2 && eop2 && !timer_running && !timer_wait);

  always_ff @(posedge clk) begin
    if (reset || port_down) begin
      replay_pending <= 1'b0;
      replaying <= 1'b0;
      timer_running <= 1'b0;
      timer_wait <= 1'b0;
      replay_num <= 2'd0;
    end else begin
      if (replay_begin) begin
        replay_pending <= 1'b0;
        replaying <= 1'b1;
      end else if (trigger) begin
        replay_pending <= 1'b1;
      end else if (replaying && replay_seq == send_seq) begin
        replaying <= 1'b0;
      end

      // After a timeout the timer waits for the replay: the TLP that was in
      // transmission ends before replay_begin and restarts nothing, so the
      // next restart is the end of the replay's first TLP, or progress.
      if (ack_progress || replay_begin) begin
        timer_wait <= 1'b0;
      end else if (timer_fire) begin
        timer_wait <= 1'b1;
      end

      timer_running <= !all_acked && !timer_fire && (timer_running || timer_restart);

      replay_num <= replay_base + 2'(counted);
    end
  end

  // skip over TLPs acknowledged during the replay
  logic replay_step;
  seq_t replay_offset;
  logic replay_skip;

  assign replay_step = start && desc_replay;
  assign replay_offset = replay_seq - acked_seq - 12'd1;
  assign replay_skip = ack_progress && (replay_step ? replay_offset < ack_before : replay_offset < ack_offset);

  always_ff @(posedge clk) begin
    if (replay_begin || (replaying && replay_skip)) begin
      replay_seq <= new_oldest;
    end else if (replay_step) begin
      replay_seq <= replay_seq + 12'd1;
    end

    if (timer_restart) begin
      timer_count <= replay_timeout;
    end else if (timer_running && timer_enable) begin
      timer_count <= timer_count - 16'd1;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_event <= 1'b0;
      rollover_event <= 1'b0;
      ignored_event <= 1'b0;
    end else begin
      replay_event <= counted;
      rollover_event <= counted && replay_base == 2'd3;
      ignored_event <= ack_hit && !port_down && !ack_in_range;
    end
  end

  assign retrain_req = rollover_event;

  // release jobs
  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      release_pending <= rel_ring;
      if (job_valid && job_ready) begin
        job_valid <= 1'b0;
      end else if (release_pending || rel_queue) begin
        job_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_pending) begin
      job_head <= ring_entry.head;
      job_cells <= cell_count(ring_entry.len_dw);
    end else if (rel_queue) begin
      job_head <= queue_head[rel_seq[2:0]];
      job_cells <= cell_count(queue_len[rel_seq[2:0]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && (fetch_pending || release_pending)) begin
      assert (ring_entry.spare == 11'd0);
    end
  end

  // The ACK crossing is a handshake, so its pulses never come back to back.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(ack_valid && ack_hit));
    end
  end

endmodule
