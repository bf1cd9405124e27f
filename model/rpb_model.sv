// Transaction-level reference model of the Baikal-RPB port streams
`timescale 1ns/1ps

package rpb_model;

  localparam int Ports = 4;
  localparam int MaxIssued = 256;
  localparam int MaxInUse = 511;

  // LCRC as the interface defines it: CRC-32 of IEEE 802.3 over the
  // sequence number bytes and the TLP bytes
  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc_seq(bit [11:0] seq);
    bit [31:0] crc = 32'hFFFFFFFF;
    crc = crc_byte(crc, {4'b0000, seq[11:8]});
    crc = crc_byte(crc, seq[7:0]);
    return crc;
  endfunction

  function automatic bit [31:0] crc_beat(bit [31:0] crc, bit [127:0] data, int bytes);
    for (int k = 0; k < bytes; k++)
      crc = crc_byte(crc, data[8*k +: 8]);
    return crc;
  endfunction

  function automatic bit [31:0] crc_text(string text);
    bit [31:0] crc = 32'hFFFFFFFF;
    for (int k = 0; k < text.len(); k++)
      crc = crc_byte(crc, text[k]);
    return ~crc;
  endfunction

  // Byte k of TLP id: the id itself in bytes 0 to 3, then a hash, so a
  // stale or misplaced cell never matches.
  function automatic bit [7:0] pattern_byte(int unsigned id, int unsigned k);
    bit [31:0] x;
    if (k < 4)
      return 8'(id >> (8 * k));
    x = id * 32'h9E3779B1 ^ k * 32'h85EBCA77 ^ 32'h5BD1E995;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  class Tlp;
    int unsigned id;
    bit [3:0] mask;
    int len_dw;
    int cells;
    bit [7:0] bytes[];
    realtime accept_time;
    longint accept_cycle;
    bit [3:0] held;
    bit [3:0] delivered;

    function new(int unsigned id, bit [3:0] mask, int len_dw);
      this.id = id;
      this.mask = mask;
      this.len_dw = len_dw;
      cells = (len_dw + 15) / 16;
      bytes = new[4 * len_dw];
      foreach (bytes[k])
        bytes[k] = pattern_byte(id, k);
      accept_time = 0;
      accept_cycle = 0;
      held = 0;
      delivered = 0;
    endfunction

    function int beats();
      return (len_dw + 3) / 4;
    endfunction

    // valid bytes of beat b
    function int beat_bytes(int b);
      int left = 4 * len_dw - 16 * b;
      return left > 16 ? 16 : left;
    endfunction

    function bit [127:0] beat(int b);
      bit [127:0] data = '0;
      for (int k = 0; k < beat_bytes(b); k++)
        data[8*k +: 8] = bytes[16 * b + k];
      return data;
    endfunction

    function int cell_bytes(int c);
      int left = 4 * len_dw - 64 * c;
      return left > 64 ? 64 : left;
    endfunction

    function bit [511:0] cell_data(int c, bit [511:0] filler);
      bit [511:0] data = filler;
      for (int k = 0; k < cell_bytes(c); k++)
        data[8*k +: 8] = bytes[64 * c + k];
      return data;
    endfunction

    function bit [31:0] lcrc(bit [11:0] seq);
      bit [31:0] crc = crc_seq(seq);
      foreach (bytes[k])
        crc = crc_byte(crc, bytes[k]);
      return ~crc;
    endfunction
  endclass

  // Cells that the ledger knows to be held: a TLP counts for a port from
  // its acceptance until that port's PHY acknowledges it or a reset drops it.
  int held_cells[Ports];
  int store_held;

  function automatic void hold(Tlp t, int port);
    if (t.held[port])
      return;
    if (t.held == 0)
      store_held += t.cells;
    t.held[port] = 1'b1;
    held_cells[port] += t.cells;
  endfunction

  function automatic void unhold(Tlp t, int port);
    if (!t.held[port])
      return;
    t.held[port] = 1'b0;
    held_cells[port] -= t.cells;
    if (t.held == 0)
      store_held -= t.cells;
  endfunction

  typedef struct {
    int upto;
    longint beats;
    longint ready_cycles;
  } ack_event_t;

  // Expected stream of one port. Sequence numbers are kept extended (ext),
  // counted from 0 since the link came up, and compared modulo 4096.
  class PortModel;
    int port;
    bit core_resetting;

    // first transmissions still to come, in order of acceptance
    Tlp queue[$];
    bit must[$];
    int old_count;
    bit resetting;

    bit up;
    int next_ext;
    Tlp sent[int];
    int acked_ext;
    ack_event_t acks[$];

    bit last_replay;
    int last_replay_ext;
    bit cause;
    bit allow_timeout;
    int nak_new;
    longint nak_ready_cycles;
    int passes;
    int ignored_expected;

    longint beats_taken;
    longint ready_cycles;

    function new(int port);
      this.port = port;
      core_resetting = 0;
      old_count = 0;
      resetting = 0;
      up = 0;
      next_ext = 0;
      acked_ext = -1;
      last_replay = 0;
      last_replay_ext = 0;
      cause = 0;
      allow_timeout = 0;
      nak_new = -1;
      nak_ready_cycles = 0;
      passes = 0;
      ignored_expected = 0;
      beats_taken = 0;
      ready_cycles = 0;
    endfunction

    function int seq_of(int ext);
      return ext & 12'hFFF;
    endfunction

    function void register(Tlp t);
      if (core_resetting)
        return;
      // After a core reset the port counts as down until dl_reset falls, so a
      // TLP accepted before that may be dropped with its credits returned.
      queue.push_back(t);
      must.push_back(!resetting && up);
      if (!resetting && up)
        hold(t, port);
    endfunction

    function int pending_cells();
      int count = 0;
      foreach (queue[i])
        count += queue[i].cells;
      return count;
    endfunction

    function int pending_must();
      int count = 0;
      foreach (must[i])
        count += must[i];
      return count;
    endfunction

    // reset pin asserted: nothing queued before it may follow the link's return
    function void port_reset_begin();
      resetting = 1;
      old_count = queue.size();
      foreach (queue[i])
        unhold(queue[i], port);
      foreach (sent[e])
        unhold(sent[e], port);
    endfunction

    function void core_reset_begin();
      core_resetting = 1;
      old_count = queue.size();
      foreach (queue[i])
        unhold(queue[i], port);
      foreach (sent[e])
        unhold(sent[e], port);
    endfunction

    function void core_reset_end();
      core_resetting = 0;
    endfunction

    // dl_reset rose
    function void link_down();
      repeat (old_count) begin
        unhold(queue[0], port);
        void'(queue.pop_front());
        void'(must.pop_front());
      end
      old_count = 0;
      foreach (sent[e])
        unhold(sent[e], port);
      sent.delete();
      acks.delete();
      up = 0;
      last_replay = 0;
      cause = 0;
      nak_new = -1;
    endfunction

    // dl_reset fell
    function void link_up();
      up = 1;
      resetting = 0;
      next_ext = 0;
      acked_ext = -1;
      last_replay = 0;
      cause = 0;
      nak_new = -1;
    endfunction

    function bit acked_long_ago(int ext);
      foreach (acks[i])
        if (acks[i].upto >= ext)
          return (beats_taken - acks[i].beats > 72) || (ready_cycles - acks[i].ready_cycles > 120);
      return 0;
    endfunction

    // First beat of a TLP: returns the TLP it must be, or an error text.
    function string start(bit [11:0] seq, int len, bit replay, int unsigned id, output Tlp t);
      t = null;
      if (!replay) begin
        int index = -1;
        if (last_replay && (last_replay_ext > acked_ext ? last_replay_ext : acked_ext) < next_ext - 1)
          return $sformatf("replay ended after seq %0d although seq %0d was never acknowledged",
                           seq_of(last_replay_ext), seq_of(next_ext - 1));
        if (seq != seq_of(next_ext))
          return $sformatf("new TLP has seq %0d, expected %0d", seq, seq_of(next_ext));
        for (int i = 0; i < queue.size(); i++) begin
          if (queue[i].id == id && queue[i].len_dw == len) begin
            index = i;
            break;
          end
          if (must[i])
            break;
        end
        if (index < 0) begin
          if (queue.size() == 0)
            return $sformatf("unexpected TLP (id %0d, len %0d, seq %0d): nothing queued", id, len, seq);
          return $sformatf("TLP id %0d len %0d seq %0d out of order, expected id %0d len %0d",
                           id, len, seq, queue[0].id, queue[0].len_dw);
        end
        repeat (index) begin
          void'(queue.pop_front());
          void'(must.pop_front());
          if (old_count > 0)
            old_count--;
        end
        t = queue.pop_front();
        if (!must.pop_front()) begin
          hold(t, port);
          foreach (must[i])
            if (!must[i]) begin
              must[i] = 1;
              hold(queue[i], port);
            end
        end
        if (old_count > 0)
          old_count--;
        sent[next_ext] = t;
        next_ext++;
        last_replay = 0;
        if (nak_new >= 0)
          nak_new++;
        if (nak_new > 17)
          return $sformatf("no replay after a NAK: %0d new TLPs went out first", nak_new);
        return "";
      end else begin
        int ext = next_ext - 1 - ((seq_of(next_ext - 1) - seq + 4096) % 4096);
        if (ext < 0 || !sent.exists(ext))
          return $sformatf("replay of seq %0d, which was never sent since the link came up", seq);
        t = sent[ext];
        if (t.len_dw != len || t.id != id)
          return $sformatf("replay of seq %0d carries id %0d len %0d, sent as id %0d len %0d", seq, id, len, t.id, t.len_dw);
        if (!last_replay || ext <= last_replay_ext) begin
          if (!cause && !allow_timeout)
            return $sformatf("replay from seq %0d without a NAK or an allowed timeout", seq);
          if (ext > acked_ext + 1)
            return $sformatf("replay starts at seq %0d, skipping unacknowledged seq %0d", seq, seq_of(acked_ext + 1));
          cause = 0;
          nak_new = -1;
          passes++;
        end else if (ext > last_replay_ext + 1 && ext - 1 > acked_ext)
          return $sformatf("replay jumps from seq %0d to %0d over unacknowledged seq %0d",
                           seq_of(last_replay_ext), seq, seq_of(acked_ext + 1));
        if (ext <= acked_ext && acked_long_ago(ext))
          return $sformatf("replay of seq %0d long after its acknowledgement", seq);
        last_replay = 1;
        last_replay_ext = ext;
        return "";
      end
    endfunction

    // DLLP taken by the block; returns 1 when the block must ignore it
    function bit dllp(bit nak, bit [11:0] seq);
      int base = acked_ext & 12'hFFF;
      int ext = acked_ext + ((seq - base + 4096) % 4096);
      if (ext > next_ext - 1) begin
        ignored_expected++;
        return 1;
      end
      if (ext > acked_ext) begin
        ack_event_t event_entry;
        for (int e = acked_ext + 1; e <= ext; e++)
          if (sent.exists(e))
            unhold(sent[e], port);
        acked_ext = ext;
        event_entry.upto = ext;
        event_entry.beats = beats_taken;
        event_entry.ready_cycles = ready_cycles;
        acks.push_back(event_entry);
        if (acks.size() > 64)
          void'(acks.pop_front());
        for (int e = acked_ext - 300; e >= 0 && sent.exists(e); e--)
          sent.delete(e);
      end
      if (nak && acked_ext < next_ext - 1) begin
        cause = 1;
        if (nak_new < 0) begin
          nak_new = 0;
          nak_ready_cycles = ready_cycles;
        end
      end
      if (acked_ext >= next_ext - 1)
        nak_new = -1;
      return 0;
    endfunction

    // a NAK with TLPs left to replay must be answered within 600 ready cycles
    function string watch();
      if (nak_new >= 0 && ready_cycles - nak_ready_cycles > 600)
        return $sformatf("no replay within 600 ready cycles of a NAK (unacknowledged from seq %0d)", seq_of(acked_ext + 1));
      return "";
    endfunction
  endclass

  PortModel ports[Ports];

  function automatic void init();
    for (int p = 0; p < Ports; p++) begin
      ports[p] = new(p);
      held_cells[p] = 0;
    end
    store_held = 0;
  endfunction

  function automatic void register(Tlp t);
    for (int p = 0; p < Ports; p++)
      if (t.mask[p])
        ports[p].register(t);
  endfunction

endpackage
