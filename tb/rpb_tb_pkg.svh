// Crossbar driver, credit ledger and PHY models of the Baikal-RPB testbench

package rpb_tb;

  import rpb_model::*;

  bit failed = 0;

  function automatic void fail(string why);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, why);
    $finish;
  endfunction

  // progress lines stop at the first failure, so the log ends on it
  function automatic void note(string text);
    if (!failed)
      $display("%s", text);
  endfunction

  function automatic bit [511:0] random_cell();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Register map
  localparam bit [7:0] RegId = 8'h00;
  localparam bit [7:0] RegControl = 8'h04;
  localparam bit [7:0] RegTimeout = 8'h08;
  localparam bit [7:0] RegQuota = 8'h10;
  localparam bit [7:0] RegStatus = 8'h20;
  localparam bit [7:0] RegCount = 8'h30;
  localparam bit [7:0] RegFree = 8'h40;
  localparam bit [31:0] IdValue = 32'h52504201;
  localparam int ResetQuota = 127;
  localparam int TlpCredits = 8;
  localparam int StoreCells = 768;

  class ConfigRequest;
    bit write;
    bit [7:0] addr;
    bit [31:0] wdata;
    longint accept_cycle;
    bit done;
    bit aborted;
    bit error;
    bit [31:0] rdata;

    function new(bit write, bit [7:0] addr, bit [31:0] wdata);
      this.write = write;
      this.addr = addr;
      this.wdata = wdata;
      accept_cycle = 0;
      done = 0;
      aborted = 0;
      error = 0;
      rdata = 0;
    endfunction
  endclass

  // Crossbar side of the west edge: holds credits exactly as the credit
  // channel says, sends TLPs and configuration packets only with credits in
  // hand, answers reclaim requests and follows the stop handshake. The
  // credit ledger checks run here once per core cycle.
  class CrossbarDriver;
    // block outputs, sampled after each core edge
    bit i_stop_req;
    bit i_credit_valid;
    bit i_credit_init;
    bit [1:0] i_credit_kind;
    bit [1:0] i_credit_port;
    bit [8:0] i_credit_count;
    bit i_cpl_valid;
    bit i_cpl_error;
    bit [31:0] i_cpl_data;

    // block inputs, driven for the next core edge
    bit o_valid;
    bit o_sop;
    bit [3:0] o_mask;
    bit [10:0] o_len;
    bit [511:0] o_data;
    bit o_stop_ack;
    bit o_reclaim_valid;
    bit [1:0] o_reclaim_port;
    bit [8:0] o_reclaim_count;

    longint cycle;
    realtime edge_time;
    bit armed;

    // credits in hand
    int cell_credit[Ports];
    int tlp_credit[Ports];
    int cfg_credit;
    int cell_returns[Ports];

    // stop handshake and starting values
    bit stopping;
    int keep_sending;
    int keep_left;
    longint ack_cycle;
    int init_index;
    longint last_init_cycle;
    bit first_cycle;

    // reclaim
    bit reclaim_pending[Ports];
    longint reclaim_due[Ports];
    int reclaim_delay_max;
    int reclaim_all_pct;
    bit reclaim_during_stop;
    int reclaims;
    int reclaim_requests[Ports];
    int reclaimed[Ports];
    longint release_cycle;

    // TLP being sent
    Tlp cur;
    int cur_cell;
    Tlp accepted_last;

    // directed TLPs go first, in order
    Tlp directed[$];
    int unsigned next_id;

    // background traffic
    bit gen_on;
    bit [3:0] gen_ports;
    int gen_len_min;
    int gen_len_max;
    bit gen_whole;
    int gen_multicast_pct;
    int gen_gap_pct;

    // configuration packets
    ConfigRequest cfg_queue[$];
    ConfigRequest cfg_out[$];

    // figures
    bit measure;
    longint credit_cycles;
    longint window_cells;
    longint cells_sent;
    longint tlps_sent;
    longint discarded_cells;

    function new();
      cycle = 0;
      edge_time = 0;
      armed = 0;
      for (int p = 0; p < Ports; p++) begin
        cell_credit[p] = 0;
        tlp_credit[p] = 0;
        cell_returns[p] = 0;
        reclaim_pending[p] = 0;
        reclaim_due[p] = 0;
        reclaimed[p] = 0;
        reclaim_requests[p] = 0;
      end
      release_cycle = 0;
      cfg_credit = 0;
      stopping = 0;
      keep_sending = 0;
      keep_left = 0;
      ack_cycle = 0;
      init_index = 0;
      last_init_cycle = 0;
      first_cycle = 0;
      reclaim_delay_max = 20;
      reclaim_all_pct = 100;
      reclaim_during_stop = 0;
      reclaims = 0;
      cur = null;
      cur_cell = 0;
      accepted_last = null;
      next_id = 1;
      gen_on = 0;
      gen_ports = 4'hF;
      gen_len_min = 16;
      gen_len_max = 128;
      gen_whole = 1;
      gen_multicast_pct = 0;
      gen_gap_pct = 0;
      measure = 0;
      credit_cycles = 0;
      window_cells = 0;
      cells_sent = 0;
      tlps_sent = 0;
      discarded_cells = 0;
      idle();
      o_stop_ack = 0;
    endfunction

    function void idle();
      o_valid = 0;
      o_sop = $urandom_range(0, 1);
      o_mask = 4'($urandom);
      o_len = 11'($urandom);
      o_data = random_cell();
      o_reclaim_valid = 0;
      o_reclaim_port = 2'($urandom);
      o_reclaim_count = 9'($urandom);
    endfunction

    function Tlp send(bit [3:0] mask, int len_dw);
      Tlp t = new(next_id, mask, len_dw);
      next_id++;
      directed.push_back(t);
      return t;
    endfunction

    function bit feasible(bit [3:0] mask, int cells);
      for (int p = 0; p < Ports; p++)
        if (mask[p] && (cell_credit[p] < cells || tlp_credit[p] < 1))
          return 0;
      return 1;
    endfunction

    function bit busy();
      return cur != null || directed.size() > 0;
    endfunction

    // Background TLP: the port whose credits stand highest goes first, so
    // that no port's backlog runs dry while another blocks the channel.
    function Tlp generate_tlp(bit [3:0] reserved);
      int best = -1;
      int best_credit = 0;
      int cells;
      int len;
      bit [3:0] mask;
      if (gen_gap_pct > 0 && $urandom_range(0, 99) < gen_gap_pct)
        return null;
      len = $urandom_range(gen_len_min, gen_len_max);
      if (gen_whole)
        len = 16 * ((len + 15) / 16);
      cells = (len + 15) / 16;
      for (int p = 0; p < Ports; p++) begin
        int credit = cell_credit[p] * 16 + $urandom_range(0, 15);
        if (gen_ports[p] && !reserved[p] && tlp_credit[p] > 0 && cell_credit[p] > 0 && credit > best_credit) begin
          best = p;
          best_credit = credit;
        end
      end
      if (best < 0)
        return null;
      if (cell_credit[best] < cells) begin
        if (!gen_whole)
          return null;
        cells = cell_credit[best];
        len = 16 * cells;
      end
      mask = 4'b0001 << best;
      if (gen_multicast_pct > 0 && $urandom_range(0, 99) < gen_multicast_pct) begin
        int extra = $urandom_range(1, 3);
        for (int tries = 0; tries < 8 && extra > 0; tries++) begin
          int q = $urandom_range(0, Ports - 1);
          if (gen_ports[q] && !mask[q] && !reserved[q] && tlp_credit[q] > 0 && cell_credit[q] >= cells) begin
            mask[q] = 1'b1;
            extra--;
          end
        end
      end
      begin
        Tlp t = new(next_id, mask, len);
        next_id++;
        return t;
      end
    endfunction

    function void spend(Tlp t);
      for (int p = 0; p < Ports; p++)
        if (t.mask[p]) begin
          cell_credit[p] -= t.cells;
          tlp_credit[p] -= 1;
        end
    endfunction

    function void clear_credits();
      for (int p = 0; p < Ports; p++) begin
        cell_credit[p] = 0;
        tlp_credit[p] = 0;
        reclaim_pending[p] = 0;
      end
      cfg_credit = 0;
      foreach (cfg_out[i])
        cfg_out[i].aborted = 1;
      cfg_out.delete();
    endfunction

    function void credit_message();
      int kind = i_credit_kind;
      int port = i_credit_port;
      int count = i_credit_count;
      if (!i_credit_valid) begin
        if (stopping && init_index > 0 && init_index < 9)
          fail($sformatf("starting credits: message %0d of 9 missing, messages must come on consecutive cycles", init_index + 1));
        return;
      end
      if (count > 256)
        fail($sformatf("credit message with count %0d", count));
      if (i_credit_init) begin
        int want_kind = init_index < 4 ? 0 : (init_index < 8 ? 1 : 2);
        int want_port = init_index < 8 ? init_index % 4 : 0;
        int want_count = init_index < 4 ? ResetQuota : (init_index < 8 ? TlpCredits : 1);
        if (!stopping || !o_stop_ack || cycle <= ack_cycle)
          fail("init credit message while xbar_stop_ack is not yet seen");
        if (init_index >= 9)
          fail("more than nine starting credit messages");
        if (kind != want_kind || port != want_port || count != want_count)
          fail($sformatf("starting message %0d is kind %0d port %0d count %0d, expected kind %0d port %0d count %0d",
                         init_index + 1, kind, port, count, want_kind, want_port, want_count));
        case (kind)
          0: cell_credit[port] = count;
          1: tlp_credit[port] = count;
          default: cfg_credit = count;
        endcase
        init_index++;
        last_init_cycle = cycle;
        return;
      end
      if (stopping)
        fail($sformatf("credit message (kind %0d port %0d count %0d) while xbar_stop_req is high", kind, port, count));
      case (kind)
        0: begin
          cell_credit[port] += count;
          cell_returns[port] += count;
          if (cell_credit[port] > MaxIssued)
            fail($sformatf("port %0d: crossbar holds %0d cell credits, above 256", port, cell_credit[port]));
        end
        1: begin
          tlp_credit[port] += count;
          if (tlp_credit[port] > TlpCredits)
            fail($sformatf("port %0d: crossbar holds %0d TLP credits, above 8", port, tlp_credit[port]));
        end
        2: begin
          if (port != 0)
            fail($sformatf("configuration credit message names port %0d", port));
          cfg_credit += count;
          if (cfg_credit > 1)
            fail($sformatf("crossbar holds %0d configuration credits", cfg_credit));
        end
        default: begin
          if (count != 0)
            fail($sformatf("reclaim request for port %0d carries count %0d", port, count));
          if (reclaim_pending[port])
            fail($sformatf("second reclaim request for port %0d before the answer", port));
          reclaim_pending[port] = 1;
          reclaim_due[port] = cycle + $urandom_range(1, reclaim_delay_max);
          reclaims++;
          reclaim_requests[port]++;
        end
      endcase
    endfunction

    function void completion();
      foreach (cfg_out[i])
        if (cycle - cfg_out[i].accept_cycle > 8)
          fail($sformatf("no completion 8 cycles after the configuration packet for 0x%02h", cfg_out[i].addr));
      if (!i_cpl_valid)
        return;
      if (stopping)
        fail("completion while xbar_stop_req is high");
      if (cfg_out.size() == 0)
        fail("completion with no configuration packet outstanding");
      else begin
        ConfigRequest r = cfg_out.pop_front();
        if ((r.write || i_cpl_error) && i_cpl_data != 0)
          fail($sformatf("completion data 0x%08h for a write or a refused access to 0x%02h", i_cpl_data, r.addr));
        r.error = i_cpl_error;
        r.rdata = i_cpl_data;
        r.done = 1;
      end
      cfg_credit++;
      if (cfg_credit > 1)
        fail("completion returned a second configuration credit");
    endfunction

    function void stop_release();
      if (i_stop_req || !stopping)
        return;
      if (init_index != 9)
        fail($sformatf("xbar_stop_req fell after %0d of the nine starting credit messages", init_index));
      if (cycle != last_init_cycle + 1)
        fail($sformatf("xbar_stop_req fell %0d cycles after the last starting message, expected 1", cycle - last_init_cycle));
      stopping = 0;
      o_stop_ack = 0;
      first_cycle = 1;
      release_cycle = cycle;
      for (int p = 0; p < Ports; p++)
        ports[p].core_reset_end();
    endfunction

    function void stop_handshake();
      if (stopping && init_index == 9 && cycle == last_init_cycle + 1 && i_stop_req)
        fail("xbar_stop_req still high in the cycle after the last starting message");
      if (i_stop_req) begin
        if (!stopping) begin
          stopping = 1;
          keep_left = keep_sending;
          init_index = 0;
        end
        if (!o_stop_ack) begin
          if (keep_left > 0)
            keep_left--;
          else begin
            // answered during the stop on purpose: the block must ignore it
            if (reclaim_during_stop)
              for (int p = 0; p < Ports; p++)
                if (reclaim_pending[p] && !o_reclaim_valid) begin
                  o_reclaim_valid = 1;
                  o_reclaim_port = 2'(p);
                  o_reclaim_count = 9'(cell_credit[p]);
                end
            o_stop_ack = 1;
            ack_cycle = cycle;
            clear_credits();
            cur = null;
          end
        end
      end
    endfunction

    function void reclaim_answer();
      if (stopping || o_reclaim_valid)
        return;
      for (int p = 0; p < Ports; p++)
        if (reclaim_pending[p] && cycle >= reclaim_due[p]) begin
          int count = cell_credit[p];
          if ($urandom_range(0, 99) >= reclaim_all_pct)
            count = $urandom_range(0, cell_credit[p]);
          o_reclaim_valid = 1;
          o_reclaim_port = 2'(p);
          o_reclaim_count = 9'(count);
          cell_credit[p] -= count;
          reclaimed[p] += count;
          reclaim_pending[p] = 0;
          return;
        end
    endfunction

    function void present(Tlp t);
      bit [511:0] filler = random_cell();
      o_valid = 1;
      o_sop = cur_cell == 0;
      o_data = t.cell_data(cur_cell, filler);
      if (cur_cell == 0) begin
        o_mask = t.mask;
        o_len = 11'(t.len_dw);
      end
      cells_sent++;
      if (i_stop_req)
        discarded_cells++;
      cur_cell++;
      if (cur_cell == t.cells)
        cur = null;
    endfunction

    // Cells and a register write sent on purpose while xbar_stop_req is
    // high, without credits. The block must discard all of them.
    function void send_while_stopped();
      if (cur == null && $urandom_range(0, 3) == 0) begin
        o_valid = 1;
        o_sop = 1;
        o_mask = 4'b0000;
        o_data[8:0] = {1'b1, RegQuota};
        o_data[63:32] = 5;
        discarded_cells++;
        return;
      end
      if (cur == null) begin
        cur = new(next_id, 4'($urandom_range(1, 15)), $urandom_range(1, 64));
        next_id++;
        cur_cell = 0;
      end
      present(cur);
    endfunction

    function void choose_cell();
      bit had_credit = 0;
      if (stopping) begin
        if (keep_left > 0)
          send_while_stopped();
        return;
      end
      if (cur != null) begin
        had_credit = 1;
        present(cur);
      end else begin
        Tlp t = null;
        if (cfg_queue.size() > 0 && cfg_credit > 0) begin
          ConfigRequest r = cfg_queue.pop_front();
          o_valid = 1;
          o_sop = 1;
          o_mask = 4'b0000;
          o_len = 11'($urandom);
          o_data = random_cell();
          o_data[7:0] = r.addr;
          o_data[8] = r.write;
          o_data[63:32] = r.wdata;
          cfg_credit--;
          r.accept_cycle = cycle + 1;
          if (!i_stop_req)
            cfg_out.push_back(r);
          else
            r.aborted = 1;
          had_credit = 1;
          cells_sent++;
        end else begin
          // a waiting directed TLP keeps the background off its ports
          if (directed.size() > 0 && feasible(directed[0].mask, directed[0].cells))
            t = directed.pop_front();
          else if (gen_on)
            t = generate_tlp(directed.size() > 0 ? directed[0].mask : 4'b0000);
          if (t != null) begin
            had_credit = 1;
            spend(t);
            cur = t;
            cur_cell = 0;
            tlps_sent++;
            if (!i_stop_req) begin
              register(t);
              accepted_last = t;
            end
            present(t);
          end
        end
      end
      if (measure) begin
        for (int p = 0; p < Ports; p++)
          if (gen_ports[p] && cell_credit[p] > 0 && tlp_credit[p] > 0)
            had_credit = 1;
        credit_cycles += had_credit;
        window_cells += o_valid;
      end
    endfunction

    // Issued credits, seen from the pins: the crossbar's counter plus the
    // cells known to be held (accepted and not yet acknowledged) can never
    // pass the quota rules.
    function void ledger();
      int total = 0;
      if (stopping)
        return;
      for (int p = 0; p < Ports; p++) begin
        int issued = cell_credit[p] + held_cells[p];
        if (issued > MaxIssued)
          fail($sformatf("ledger: port %0d has at least %0d credits issued (%0d held by the crossbar, %0d cells unacknowledged)",
                         p, issued, cell_credit[p], held_cells[p]));
        total += issued;
      end
      if (total > MaxInUse)
        fail($sformatf("ledger: at least %0d cell credits issued in total", total));
      if (store_held > MaxInUse)
        fail($sformatf("ledger: at least %0d cells in use", store_held));
    endfunction

    function void step();
      cycle++;
      o_valid = 0;
      o_reclaim_valid = 0;
      idle();
      if (!armed)
        return;
      if (accepted_last != null) begin
        accepted_last.accept_time = edge_time;
        accepted_last.accept_cycle = cycle;
        accepted_last = null;
      end
      stop_release();
      credit_message();
      completion();
      stop_handshake();
      reclaim_answer();
      choose_cell();
      if (!stopping && !first_cycle)
        ledger();
      first_cycle = 0;
    endfunction
  endclass

  typedef struct {
    bit nak;
    bit [11:0] seq;
    bit when_down;
    int gap;
  } dllp_t;

  // One transmission seen on a port, from its sop beat to its eop beat
  class TxRecord;
    Tlp t;
    bit replay;
    bit [11:0] seq;
    realtime sop_time;
    realtime eop_time;
    bit [31:0] lcrc;
    bit ended;

    function new(Tlp t, bit replay, bit [11:0] seq, realtime sop_time);
      this.t = t;
      this.replay = replay;
      this.seq = seq;
      this.sop_time = sop_time;
      eop_time = 0;
      lcrc = 0;
      ended = 0;
    endfunction
  endclass

  localparam int ReadyAlways = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyLow = 2;
  localparam int ReadyDuty = 3;

  // PHY of one port: takes beats, checks every TLP against the reference
  // model and answers with ACK and NAK DLLPs by its own policy.
  class PhyModel;
    int port;
    PortModel m;

    bit i_valid;
    bit [127:0] i_data;
    bit i_sop;
    bit i_eop;
    bit [1:0] i_dw;
    bit [11:0] i_seq;
    bit [10:0] i_len;
    bit i_replay;
    bit [31:0] i_lcrc;
    bit i_nullify;
    bit i_dl_reset;
    bit i_retrain;
    bit i_dllp_ready;

    bit o_ready;
    bit o_dllp_valid;
    bit o_dllp_nak;
    bit [11:0] o_dllp_seq;

    longint cycle;
    realtime edge_time;
    bit armed;

    // previous sample
    bit p_valid;
    bit [127:0] p_data;
    bit p_sop;
    bit p_eop;
    bit [1:0] p_dw;
    bit [11:0] p_seq;
    bit [10:0] p_len;
    bit p_replay;
    bit [31:0] p_lcrc;
    bit p_nullify;
    bit p_ready;
    bit p_dl_reset;
    bit p_retrain;

    // TLP being received
    bit in_tlp;
    Tlp cur;
    int beat_index;
    bit [31:0] crc;
    bit [11:0] cur_seq;
    bit [10:0] cur_len;
    bit cur_replay;
    realtime sop_seen_time;
    longint nullify_cycle;

    // reset context, set by the bench
    bit pin_reset;
    bit port_reset_active;
    int pin_reset_edges;
    bit core_drain;
    bit core_in_reset;

    // policies
    int ready_mode;
    int ready_low_permille;
    int ready_low_max;
    int ready_low_left;
    int ready_duty_pct;
    bit auto_ack;
    int ack_delay_max;
    int nak_permille;
    bit allow_retrain;
    bit replay_allowed_timeout;

    // DLLPs
    int received_ext;
    bit nak_due;
    longint ack_due_cycle;
    bit ack_waiting;
    dllp_t directed[$];
    longint quiet_until;
    longint last_dllp_cycle;
    int dllps_taken;
    int first_ready_dllps;
    bit p_dllp_ready;

    // figures
    longint beats;
    longint tlps;
    longint replays;
    longint nullified;
    int retrains;
    int downs;
    bit window;
    longint window_beats;
    longint window_ready;
    bit measure_latency;
    bit check_latency;
    realtime worst_latency;
    int latency_samples;
    int strict_from;
    int strict_to;
    bit strict_on;
    int bubbles;
    realtime first_beat_time;
    int unsigned first_id;

    // transmissions, kept while log_on is set
    bit log_on;
    TxRecord log[$];
    realtime up_time;

    function new(int port);
      this.port = port;
      m = ports[port];
      cycle = 0;
      edge_time = 0;
      armed = 0;
      p_valid = 0;
      p_data = 0;
      p_sop = 0;
      p_eop = 0;
      p_dw = 0;
      p_seq = 0;
      p_len = 0;
      p_replay = 0;
      p_lcrc = 0;
      p_nullify = 0;
      p_ready = 0;
      p_dl_reset = 1;
      p_retrain = 0;
      in_tlp = 0;
      cur = null;
      beat_index = 0;
      crc = 0;
      cur_seq = 0;
      cur_len = 0;
      cur_replay = 0;
      sop_seen_time = 0;
      nullify_cycle = -10;
      pin_reset = 0;
      port_reset_active = 0;
      pin_reset_edges = 0;
      core_drain = 0;
      core_in_reset = 0;
      ready_mode = ReadyAlways;
      ready_low_permille = 0;
      ready_low_max = 1;
      ready_low_left = 0;
      ready_duty_pct = 50;
      auto_ack = 1;
      ack_delay_max = 4;
      nak_permille = 0;
      allow_retrain = 0;
      received_ext = -1;
      nak_due = 0;
      ack_due_cycle = 0;
      ack_waiting = 0;
      quiet_until = 0;
      last_dllp_cycle = -1000;
      dllps_taken = 0;
      first_ready_dllps = 0;
      p_dllp_ready = 0;
      beats = 0;
      tlps = 0;
      replays = 0;
      nullified = 0;
      retrains = 0;
      downs = 0;
      window = 0;
      window_beats = 0;
      window_ready = 0;
      measure_latency = 0;
      check_latency = 0;
      worst_latency = 0;
      latency_samples = 0;
      strict_from = -1;
      strict_to = -1;
      strict_on = 0;
      bubbles = 0;
      first_beat_time = 0;
      first_id = 0;
      log_on = 0;
      up_time = 0;
      o_ready = 0;
      o_dllp_valid = 0;
      o_dllp_nak = 0;
      o_dllp_seq = 0;
    endfunction

    function string name();
      return $sformatf("port %0d", port);
    endfunction

    function void pin_reset_fall();
      pin_reset = 1;
      port_reset_active = 1;
      pin_reset_edges = 0;
      m.port_reset_begin();
    endfunction

    function void pin_reset_rise();
      pin_reset = 0;
    endfunction

    function void core_reset_fall();
      core_drain = 1;
      core_in_reset = 1;
      m.core_reset_begin();
    endfunction

    function void decide_ready();
      case (ready_mode)
        ReadyAlways: o_ready = 1;
        ReadyLow: o_ready = 0;
        ReadyDuty: o_ready = $urandom_range(0, 99) < ready_duty_pct;
        default: begin
          if (ready_low_left > 0) begin
            ready_low_left--;
            o_ready = 0;
          end else if ($urandom_range(0, 999) < ready_low_permille) begin
            ready_low_left = $urandom_range(1, ready_low_max) - 1;
            o_ready = 0;
          end else
            o_ready = 1;
        end
      endcase
    endfunction

    function void check_pins();
      if (i_valid && i_dl_reset)
        fail($sformatf("%s: tx_valid while dl_reset is high", name()));
      if (i_dllp_ready && i_dl_reset)
        fail($sformatf("%s: dllp_ready while dl_reset is high", name()));
      if (pin_reset && pin_reset_edges >= 3 && (!i_dl_reset || i_valid || i_dllp_ready))
        fail($sformatf("%s: %0d edges into the port reset: dl_reset %0d tx_valid %0d dllp_ready %0d",
                       name(), pin_reset_edges, i_dl_reset, i_valid, i_dllp_ready));
      if (nullify_cycle == cycle - 1 && !i_dl_reset)
        fail($sformatf("%s: dl_reset did not rise in the cycle after the nullify beat", name()));
      if (i_retrain) begin
        if (p_retrain)
          fail($sformatf("%s: retrain high for more than one cycle", name()));
        else begin
          retrains++;
          if (!allow_retrain)
            fail($sformatf("%s: retrain pulse with no REPLAY_NUM rollover expected", name()));
        end
      end
      // hold rule: a beat that was not taken stays as it was
      if (p_valid && !p_ready && !port_reset_active) begin
        if (!i_valid)
          fail($sformatf("%s: tx_valid fell before the beat was taken", name()));
        else if (i_data != p_data || i_sop != p_sop || i_eop != p_eop || i_seq != p_seq || i_len != p_len ||
                 i_replay != p_replay || (i_eop && (i_dw != p_dw || i_lcrc != p_lcrc || i_nullify != p_nullify)))
          fail($sformatf("%s: beat changed while tx_ready was low", name()));
      end
    endfunction

    function void link_edges();
      if (i_dl_reset && !p_dl_reset) begin
        if (!port_reset_active && !core_drain)
          fail($sformatf("%s: dl_reset rose with no reset of this port or of the core", name()));
        if (in_tlp && !port_reset_active)
          fail($sformatf("%s: TLP seq %0d cut off by the core reset without a nullify beat", name(), cur_seq));
        in_tlp = 0;
        core_drain = 0;
        downs++;
        m.link_down();
      end
      if (!i_dl_reset && p_dl_reset) begin
        if (pin_reset)
          fail($sformatf("%s: dl_reset fell while the port reset pin is low", name()));
        if (core_in_reset)
          fail($sformatf("%s: dl_reset fell while the core is in reset", name()));
        port_reset_active = 0;
        up_time = edge_time;
        received_ext = -1;
        nak_due = 0;
        ack_waiting = 0;
        m.link_up();
      end
    endfunction

    function void nullify_beat();
      bit [31:0] value = crc;
      if (!core_drain)
        fail($sformatf("%s: nullify beat with no core reset", name()));
      if (i_sop)
        fail($sformatf("%s: nullify beat with sop", name()));
      if (i_data != 0 || i_dw != 3)
        fail($sformatf("%s: nullify beat carries data or dw %0d, expected zero data and dw 3", name(), i_dw));
      value = crc_beat(value, 128'd0, 16);
      if (i_lcrc != value)
        fail($sformatf("%s: nullify beat LCRC %08h, expected %08h", name(), i_lcrc, value));
      nullified++;
      in_tlp = 0;
      nullify_cycle = cycle;
    endfunction

    function void take_beat();
      int bytes;
      bit [127:0] expected;
      bit [127:0] keep;
      beats++;
      m.beats_taken++;
      if (window)
        window_beats++;
      if (i_sop) begin
        string error;
        int unsigned id = i_data[31:0];
        if (in_tlp)
          fail($sformatf("%s: sop inside TLP seq %0d", name(), cur_seq));
        if (i_nullify && i_eop)
          fail($sformatf("%s: nullify beat with no TLP in transmission", name()));
        error = m.start(i_seq, i_len, i_replay, id, cur);
        if (error != "") begin
          fail($sformatf("%s: %s", name(), error));
          return;
        end
        in_tlp = 1;
        beat_index = 0;
        crc = crc_seq(i_seq);
        cur_seq = i_seq;
        cur_len = i_len;
        cur_replay = i_replay;
        tlps++;
        if (i_replay)
          replays++;
        if (!i_replay) begin
          realtime latency = sop_seen_time - cur.accept_time;
          if (measure_latency) begin
            latency_samples++;
            if (latency > worst_latency)
              worst_latency = latency;
            if (check_latency && latency > 12.0)
              fail($sformatf("%s: first beat of TLP id %0d came %0.3f ns after its cell was accepted", name(), cur.id, latency));
          end
          if (first_id == 0) begin
            first_id = cur.id;
            first_beat_time = sop_seen_time;
          end
        end
        if (cur.id == strict_from)
          strict_on = 1;
        if (log_on) begin
          TxRecord record = new(cur, i_replay, i_seq, edge_time);
          log.push_back(record);
        end
      end else if (!in_tlp) begin
        fail($sformatf("%s: beat outside a TLP", name()));
        return;
      end
      if (i_seq != cur_seq || i_len != cur_len || i_replay != cur_replay)
        fail($sformatf("%s: seq, len or replay changed within TLP seq %0d", name(), cur_seq));
      if (i_eop && i_nullify) begin
        nullify_beat();
        return;
      end
      bytes = cur.beat_bytes(beat_index);
      if (bytes <= 0) begin
        fail($sformatf("%s: TLP seq %0d has more beats than its length %0d", name(), cur_seq, cur_len));
        return;
      end
      expected = cur.beat(beat_index);
      keep = bytes >= 16 ? '1 : ((128'd1 << (8 * bytes)) - 1);
      if ((i_data & keep) != expected)
        fail($sformatf("%s: data of TLP id %0d seq %0d beat %0d is %032h, expected %032h",
                       name(), cur.id, cur_seq, beat_index, i_data & keep, expected));
      crc = crc_beat(crc, i_data, bytes);
      if (i_eop != (beat_index == cur.beats() - 1))
        fail($sformatf("%s: eop %0d on beat %0d of %0d (TLP seq %0d)", name(), i_eop, beat_index, cur.beats(), cur_seq));
      if (i_eop) begin
        if (i_dw != 2'((cur.len_dw - 1) % 4))
          fail($sformatf("%s: dw %0d on the last beat of a %0d DW TLP", name(), i_dw, cur.len_dw));
        if (i_lcrc != ~crc)
          fail($sformatf("%s: LCRC %08h of TLP seq %0d, expected %08h", name(), i_lcrc, cur_seq, ~crc));
        in_tlp = 0;
        cur.delivered[port] = 1;
        if (log_on && log.size() > 0 && log[$].t == cur && !log[$].ended) begin
          log[$].eop_time = edge_time;
          log[$].lcrc = i_lcrc;
          log[$].ended = 1;
        end
        received(cur_seq);
        if (cur.id == strict_to)
          strict_on = 0;
      end
      beat_index++;
    endfunction

    // a TLP arrived whole: acknowledge it in order, or ask for a replay
    function void received(bit [11:0] seq);
      int ext = m.next_ext - 1 - ((m.seq_of(m.next_ext - 1) - seq + 4096) % 4096);
      if (ext != received_ext + 1)
        return;
      if (nak_permille > 0 && received_ext >= 0 && $urandom_range(0, 999) < nak_permille) begin
        nak_due = 1;
        return;
      end
      received_ext = ext;
      if (!ack_waiting) begin
        ack_waiting = 1;
        ack_due_cycle = cycle + $urandom_range(0, ack_delay_max);
      end
    endfunction

    function void decide_dllp();
      o_dllp_valid = 0;
      o_dllp_nak = $urandom_range(0, 1);
      o_dllp_seq = 12'($urandom);
      if (directed.size() > 0 && (directed[0].when_down || (m.up && cycle >= last_dllp_cycle + directed[0].gap))) begin
        o_dllp_valid = 1;
        o_dllp_nak = directed[0].nak;
        o_dllp_seq = directed[0].seq;
        return;
      end
      if (!auto_ack || !m.up || cycle < quiet_until || directed.size() > 0)
        return;
      if (nak_due) begin
        o_dllp_valid = 1;
        o_dllp_nak = 1;
        o_dllp_seq = 12'(received_ext);
      end else if (ack_waiting && cycle >= ack_due_cycle && received_ext > m.acked_ext) begin
        o_dllp_valid = 1;
        o_dllp_nak = 0;
        o_dllp_seq = 12'(received_ext);
      end
    endfunction

    function void dllp_transfer();
      if (!(o_dllp_valid && i_dllp_ready))
        return;
      if (!p_dllp_ready)
        first_ready_dllps++;
      void'(m.dllp(o_dllp_nak, o_dllp_seq));
      dllps_taken++;
      last_dllp_cycle = cycle;
      if (directed.size() > 0 && o_dllp_nak == directed[0].nak && o_dllp_seq == directed[0].seq) begin
        quiet_until = cycle + directed[0].gap;
        void'(directed.pop_front());
      end else if (o_dllp_nak)
        nak_due = 0;
      else if (received_ext <= m.acked_ext)
        ack_waiting = 0;
    endfunction

    function void step();
      string error;
      cycle++;
      if (!armed) begin
        o_ready = 0;
        o_dllp_valid = 0;
        return;
      end
      if (pin_reset)
        pin_reset_edges++;
      check_pins();
      link_edges();
      if (i_valid && i_sop && !(p_valid && !p_ready))
        sop_seen_time = edge_time;
      decide_ready();
      if (strict_on && o_ready && !i_valid)
        bubbles++;
      if (o_ready && m.up)
        m.ready_cycles++;
      if (window && o_ready)
        window_ready++;
      if (i_valid && o_ready)
        take_beat();
      decide_dllp();
      dllp_transfer();
      error = m.watch();
      if (error != "")
        fail($sformatf("%s: %s", name(), error));
      p_valid = i_valid;
      p_data = i_data;
      p_sop = i_sop;
      p_eop = i_eop;
      p_dw = i_dw;
      p_seq = i_seq;
      p_len = i_len;
      p_replay = i_replay;
      p_lcrc = i_lcrc;
      p_nullify = i_nullify;
      p_ready = o_ready;
      p_dl_reset = i_dl_reset;
      p_retrain = i_retrain;
      p_dllp_ready = i_dllp_ready;
    endfunction
  endclass

endpackage
