// Runs of the baikal_rpb testbench, one task each

  task automatic wait_sent(int limit = 5000);
    int waited = 0;
    while (xbar.busy()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("crossbar could not send its directed TLPs in %0d cycles (credits %0d/%0d/%0d/%0d)", limit,
                       xbar.cell_credit[0], xbar.cell_credit[1], xbar.cell_credit[2], xbar.cell_credit[3]));
        return;
      end
    end
  endtask

  task automatic wait_delivered(Tlp t, int p, int limit = 5000);
    int waited = 0;
    while (!t.delivered[p]) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d: TLP id %0d not delivered %0d cycles after it was queued (accepted in cycle %0d, crossbar credits %0d cells %0d TLPs, %0d TLPs due)",
                       p, t.id, limit, t.accept_cycle, xbar.cell_credit[p], xbar.tlp_credit[p], phy[p].m.pending_must()));
        return;
      end
    end
  endtask

  task automatic send_dllp(int p, bit nak, int seq, int gap = 64, bit when_down = 0);
    dllp_t entry;
    int waited = 0;
    entry.nak = nak;
    entry.seq = 12'(seq);
    entry.when_down = when_down;
    entry.gap = gap;
    phy[p].directed.push_back(entry);
    while (phy[p].directed.size() > 0) begin
      @(posedge pclk[p]);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("port %0d: DLLP never taken", p));
        return;
      end
    end
  endtask

  task automatic wait_passes(int p, int passes, int limit = 4000);
    int waited = 0;
    while (phy[p].m.passes < passes) begin
      @(posedge pclk[p]);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d: %0d replay passes seen, expected %0d", p, phy[p].m.passes, passes));
        return;
      end
    end
  endtask

  // wait until the replay of this port has resent ext
  task automatic wait_replayed(int p, int ext, int limit = 4000);
    int waited = 0;
    while (!(phy[p].m.last_replay && phy[p].m.last_replay_ext >= ext && !phy[p].in_tlp)) begin
      @(posedge pclk[p]);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d: replay did not reach seq %0d", p, phy[p].m.seq_of(ext)));
        return;
      end
    end
  endtask

  task automatic wait_received(int p, int ext, int limit = 4000);
    int waited = 0;
    while (!(phy[p].m.next_ext > ext && !phy[p].in_tlp)) begin
      @(posedge pclk[p]);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d: seq %0d never received", p, phy[p].m.seq_of(ext)));
        return;
      end
    end
  endtask

  function automatic int permille(longint part, longint whole);
    return whole > 0 ? int'((part * 1000) / whole) : 0;
  endfunction

  // Sustained whole-cell traffic on every port, with multicast mixed in.
  task automatic run_workload();
    int lowest = 1000;
    watchdog_cycles = 22000;
    power_on();
    for (int p = 0; p < Ports; p++) begin
      phy[p].ready_mode = ReadyRandom;
      phy[p].ready_low_permille = 3;
      phy[p].ready_low_max = 6;
      phy[p].ack_delay_max = 8;
    end
    xbar.gen_ports = 4'hF;
    xbar.gen_len_min = 16;
    xbar.gen_len_max = 128;
    xbar.gen_whole = 1;
    xbar.gen_multicast_pct = 25;
    xbar.gen_on = 1;

    // fill the FIFOs and the store before measuring
    core_wait(1500);
    xbar.measure = 1;
    for (int p = 0; p < Ports; p++)
      phy[p].window = 1;

    for (int i = 0; i < 12; i++) begin
      bit [31:0] data;
      core_wait(1000);
      cfg_read(RegStatus + 8'(4 * (i % 4)), data);
    end

    xbar.measure = 0;
    for (int p = 0; p < Ports; p++) begin
      int rate = permille(phy[p].window_beats, phy[p].window_ready);
      phy[p].window = 0;
      note($sformatf("workload: port %0d took %0d beats in %0d ready cycles", p, phy[p].window_beats, phy[p].window_ready));
      if (rate < lowest)
        lowest = rate;
    end
    xbar.gen_on = 0;
    note($sformatf("workload: %0d cells accepted in %0d cycles with credits in hand", xbar.window_cells, xbar.credit_cycles));
    note($sformatf("FIGURE write_cells_permille %0d", permille(xbar.window_cells, xbar.credit_cycles)));
    note($sformatf("FIGURE port_beats_permille %0d", lowest));
  endtask

  // Isolated single-cell TLPs, one at a time, over the drift of every pclk
  // against core_clk.
  task automatic run_latency();
    realtime worst = 0;
    watchdog_cycles = 22000;
    power_on();
    for (int p = 0; p < Ports; p++) begin
      phy[p].measure_latency = 1;
      phy[p].check_latency = 1;
    end
    for (int i = 0; i < 240; i++) begin
      int p = i % Ports;
      Tlp t = xbar.send(4'b0001 << p, $urandom_range(1, 16));
      wait_delivered(t, p);
      core_wait($urandom_range(18, 34));
    end
    for (int p = 0; p < Ports; p++) begin
      note($sformatf("latency: port %0d worst %0.3f ns over %0d TLPs", p, phy[p].worst_latency, phy[p].latency_samples));
      if (phy[p].worst_latency > worst)
        worst = phy[p].worst_latency;
    end
    note($sformatf("FIGURE cut_through_ps %0d", int'(worst * 1000.0)));

    // the idle ports count ignored DLLPs up to 255 and stay there
    core_wait(60);
    fork
      ignored_saturation(0);
      ignored_saturation(1);
      ignored_saturation(2);
      ignored_saturation(3);
    join
  endtask

  // ACKs and NAKs outside the window, spaced so that none merge in the crossing
  task automatic ignored_saturation(int p);
    bit [31:0] count_before;
    bit [31:0] count_after;
    int ignored = phy[p].m.ignored_expected;
    int expected;
    cfg_read(RegCount + 8'(4 * p), count_before);
    for (int i = 0; i < 264; i++)
      send_dllp(p, i % 4 == 3, phy[p].m.acked_ext + 1 + i, 16);
    core_wait(40);
    cfg_read(RegCount + 8'(4 * p), count_after);
    expected = count_before[31:24] + phy[p].m.ignored_expected - ignored;
    if (phy[p].m.ignored_expected - ignored != 264)
      fail($sformatf("latency: port %0d: %0d of 264 DLLPs outside the window", p, phy[p].m.ignored_expected - ignored));
    if (expected > 255)
      expected = 255;
    if (count_after[31:24] != expected || count_after[23:0] != count_before[23:0])
      fail($sformatf("latency: port %0d: PORT_COUNT 0x%08h after 264 ignored DLLPs from 0x%08h, expected the top byte at %0d",
                     p, count_after, count_before, expected));
    note($sformatf("latency: port %0d counted 264 ignored DLLPs, PORT_COUNT top byte saturated at %0d", p, count_after[31:24]));
  endtask

  // 272-byte TLPs on all four ports, then a burst of one-cell TLPs to one port
  task automatic run_rate272();
    int lowest = 1000;
    int tolerance;
    longint cycles = 0;
    Tlp first;
    Tlp last;
    watchdog_cycles = 16000;
    pclk_period = '{1.000, 1.000, 1.000, 1.000};
    power_on();
    xbar.gen_ports = 4'hF;
    xbar.gen_len_min = 68;
    xbar.gen_len_max = 68;
    xbar.gen_whole = 0;
    xbar.gen_on = 1;
    core_wait(1200);
    for (int p = 0; p < Ports; p++)
      phy[p].window = 1;
    core_wait(8500);
    for (int p = 0; p < Ports; p++) begin
      int rate = permille(phy[p].window_beats, phy[p].window_ready);
      phy[p].window = 0;
      note($sformatf("rate272: port %0d took %0d beats in %0d cycles", p, phy[p].window_beats, phy[p].window_ready));
      if (rate < lowest) begin
        lowest = rate;
        cycles = phy[p].window_ready;
      end
    end
    // The FIFO content at the ends of the window (at most 12 cells of 4
    // beats) is the measurement's own uncertainty.
    tolerance = int'((48 * 1000 + cycles - 1) / cycles);
    note($sformatf("FIGURE rate272_permille %0d", lowest));
    if (lowest * 1000 < 903125 - tolerance * 1000)
      fail($sformatf("rate272: lowest port at %0d permille, below 1.0625 x 17 / 20 = 903.125 (window tolerance %0d)", lowest, tolerance));
    note($sformatf("rate272: lowest port %0d permille, bound 903.125 less %0d for the window", lowest, tolerance));
    drain();
    settle_credits();

    // 40 one-cell TLPs to an idle port, as fast as its TLP credits allow
    for (int i = 0; i < 40; i++) begin
      Tlp t = xbar.send(4'b0001, 16);
      if (i == 0)
        first = t;
      last = t;
    end
    phy[0].strict_from = first.id;
    phy[0].strict_to = last.id;
    phy[0].bubbles = 0;
    wait_sent();
    wait_delivered(last, 0);
    if (phy[0].bubbles != 0)
      fail($sformatf("burst: port 0 missed %0d beats while the burst lasted", phy[0].bubbles));
    note($sformatf("burst: 40 one-cell TLPs sent in %0d cycles, port 0 at full rate for 160 beats",
                   last.accept_cycle - first.accept_cycle + 1));
  endtask

  // NAK and timeout replays, ACKs during a replay, ignored DLLPs, and the
  // sequence number wrap on port 3. Every scenario runs on each port.
  task automatic scenario_nak(int p);
    Tlp t[$];
    int base;
    phy[p].auto_ack = 0;
    base = phy[p].m.next_ext;
    for (int i = 0; i < 6; i++)
      t.push_back(xbar.send(4'b0001 << p, 32));
    wait_received(p, base + 5);
    send_dllp(p, 0, base + 1);
    send_dllp(p, 1, base + 2, 0);
    wait_replayed(p, base + 5);
    begin
      bit [31:0] data;
      cfg_read(RegStatus + 8'(4 * p), data);
      if (data[17:16] != 1)
        fail($sformatf("port %0d: REPLAY_NUM %0d after one NAK, expected 1", p, data[17:16]));
    end
    send_dllp(p, 0, base + 5, 0);
    core_wait(60);
    cfg_expect(RegStatus + 8'(4 * p), 0, 32'h00030000);
    note($sformatf("replay: port %0d NAK replayed seq %0d to %0d, REPLAY_NUM back to 0 on ACK", p,
             phy[p].m.seq_of(base + 3), phy[p].m.seq_of(base + 5)));

    // NAK while a long TLP is still arriving from the crossbar
    base = phy[p].m.next_ext;
    void'(xbar.send(4'b0001 << p, 16));
    void'(xbar.send(4'b0001 << p, 16));
    t.push_back(xbar.send(4'b0001 << p, 768));
    wait_received(p, base + 1);
    while (!(phy[p].in_tlp && phy[p].cur == t[$]))
      @(posedge pclk[p]);
    if (xbar.cur != t[$])
      fail($sformatf("replay: port %0d: the long TLP was written before its first beat went out", p));
    send_dllp(p, 1, base, 0);
    wait_replayed(p, base + 2, 6000);
    send_dllp(p, 0, base + 2, 0);
    note($sformatf("replay: port %0d NAK during a cut-through TLP replayed it whole", p));
  endtask

  task automatic wait_port_idle(int p, int limit = 8000);
    int waited = 0;
    while (!(phy[p].m.pending_must() == 0 && phy[p].m.acked_ext == phy[p].m.next_ext - 1 && !phy[p].in_tlp)) begin
      core_wait(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d: still %0d TLPs due and seq %0d unacknowledged after %0d cycles", p,
                       phy[p].m.pending_must(), phy[p].m.seq_of(phy[p].m.acked_ext + 1), limit));
        return;
      end
    end
  endtask

  // A NAK that finds nothing unacknowledged has nothing to resend, so it
  // starts no replay and leaves REPLAY_NUM and PORT_COUNT as they were. With
  // next_seq >= 0 the port is first moved on to that sequence number.
  task automatic scenario_idle_nak(int p, int next_seq);
    bit [31:0] status_before;
    bit [31:0] count_before;
    bit [31:0] status_after;
    bit [31:0] count_after;
    int passes;
    int last_acked;
    phy[p].auto_ack = 1;
    if (next_seq >= 0) begin
      int count = (next_seq - phy[p].m.seq_of(phy[p].m.next_ext)) & 255;
      for (int i = 0; i < count; i++)
        void'(xbar.send(4'b0001 << p, 1 + i % 5));
    end
    wait_sent(8000);
    wait_port_idle(p);
    core_wait(40);
    last_acked = phy[p].m.seq_of(phy[p].m.acked_ext);
    passes = phy[p].m.passes;
    cfg_read(RegStatus + 8'(4 * p), status_before);
    cfg_read(RegCount + 8'(4 * p), count_before);
    send_dllp(p, 1, last_acked, 0);
    core_wait(300);
    cfg_read(RegStatus + 8'(4 * p), status_after);
    cfg_read(RegCount + 8'(4 * p), count_after);
    if (phy[p].m.passes != passes || status_after[17:16] != status_before[17:16] || count_after != count_before)
      fail($sformatf("port %0d: NAK of seq %0d with nothing unacknowledged: %0d replay passes, REPLAY_NUM %0d to %0d, PORT_COUNT 0x%08h to 0x%08h",
                     p, last_acked, phy[p].m.passes - passes, status_before[17:16], status_after[17:16], count_before, count_after));
    note($sformatf("replay: port %0d NAK of seq %0d with nothing unacknowledged started no replay", p, last_acked));
  endtask

  task automatic scenario_ack_in_replay(int p);
    Tlp t[$];
    int base = phy[p].m.next_ext;
    int sent_before;
    phy[p].auto_ack = 0;
    // t[2] is long enough that t[3] is neither sent nor in the FIFO when its ACK comes
    for (int i = 0; i < 6; i++)
      t.push_back(xbar.send(4'b0001 << p, i == 2 ? 256 : 128));
    wait_received(p, base + 5);
    send_dllp(p, 1, base, 0);
    while (!(phy[p].in_tlp && phy[p].cur == t[2] && phy[p].cur_replay))
      @(posedge pclk[p]);
    send_dllp(p, 0, base + 3, 0);
    sent_before = phy[p].replays;
    if (phy[p].beat_index > 8)
      fail($sformatf("port %0d: ACK taken only at beat %0d of the replayed seq %0d", p, phy[p].beat_index, phy[p].m.seq_of(base + 2)));
    wait_replayed(p, base + 5);
    if (phy[p].replays - sent_before != 2)
      fail($sformatf("port %0d: %0d TLPs resent after the ACK of seq %0d, expected 2 (seq %0d and %0d)", p,
                     phy[p].replays - sent_before, phy[p].m.seq_of(base + 3), phy[p].m.seq_of(base + 4), phy[p].m.seq_of(base + 5)));
    note($sformatf("replay: port %0d ACK for seq %0d during its replay, %0d TLPs resent after it", p,
             phy[p].m.seq_of(base + 3), phy[p].replays - sent_before));

    // a second NAK restarts the replay
    base = phy[p].m.next_ext;
    t.delete();
    for (int i = 0; i < 4; i++)
      t.push_back(xbar.send(4'b0001 << p, 128));
    wait_received(p, base + 3);
    send_dllp(p, 1, base, 0);
    while (!(phy[p].in_tlp && phy[p].cur == t[2] && phy[p].cur_replay))
      @(posedge pclk[p]);
    sent_before = phy[p].m.passes;
    send_dllp(p, 1, base, 0);
    wait_passes(p, sent_before + 1);
    wait_replayed(p, base + 3);
    send_dllp(p, 0, base + 3, 0);
    note($sformatf("replay: port %0d NAK during a replay restarted it", p));
  endtask

  task automatic scenario_ignored(int p);
    bit [31:0] count_before;
    bit [31:0] count_after;
    int base = phy[p].m.next_ext;
    int passes = phy[p].m.passes;
    int ignored = phy[p].m.ignored_expected;
    phy[p].auto_ack = 0;
    cfg_read(RegCount + 8'(4 * p), count_before);
    void'(xbar.send(4'b0001 << p, 16));
    void'(xbar.send(4'b0001 << p, 40));
    wait_received(p, base + 1);
    send_dllp(p, 0, base + 1000);
    send_dllp(p, 1, base + 2000);
    send_dllp(p, 0, base + 2);
    core_wait(300);
    if (phy[p].m.passes != passes)
      fail($sformatf("port %0d: replay after an ignored NAK", p));
    send_dllp(p, 0, base + 1);
    send_dllp(p, 0, base + 1);
    core_wait(40);
    cfg_read(RegCount + 8'(4 * p), count_after);
    if (phy[p].m.ignored_expected - ignored != 3)
      fail("replay: ignored DLLP bookkeeping of the bench is off");
    if (count_after[31:24] != count_before[31:24] + 3)
      fail($sformatf("port %0d: PORT_COUNT ignored DLLPs went from %0d to %0d, expected +3", p, count_before[31:24], count_after[31:24]));
    phy[p].auto_ack = 1;
    note($sformatf("replay: port %0d ignored 3 DLLPs outside the window and counted them", p));
  endtask

  task automatic replay_scenarios(int p);
    scenario_nak(p);
    scenario_idle_nak(p, -1);
    scenario_ignored(p);
    scenario_ack_in_replay(p);
    // the last acknowledged number is then 159, with bit 7 set
    scenario_idle_nak(p, 160);
  endtask

  task automatic timeout_rollovers(int p, bit [31:0] counted, int retrains, int passes, int base);
    bit [31:0] data;
    wait_received(p, base + 2);
    wait_passes(p, passes + 3);
    if (phy[p].retrains != retrains)
      fail($sformatf("port %0d: retrain after 3 replays", p));
    for (int rollover = 1; rollover <= 2; rollover++) begin
      wait_passes(p, passes + 4 * rollover + 1, 6000);
      cfg_read(RegStatus + 8'(4 * p), data);
      if (phy[p].retrains - retrains != rollover)
        fail($sformatf("port %0d: %0d retrain pulses after %0d timeout replays, expected %0d", p,
                       phy[p].retrains - retrains, 4 * rollover + 1, rollover));
      if (data[17:16] != 1)
        fail($sformatf("port %0d: REPLAY_NUM %0d after %0d replays, expected 1", p, data[17:16], 4 * rollover + 1));
      cfg_read(RegCount + 8'(4 * p), data);
      if (data[15:0] != counted[15:0] + 4 * rollover + 1 || data[23:16] != counted[23:16] + rollover)
        fail($sformatf("port %0d: PORT_COUNT went from %0d replays and %0d rollovers to %0d and %0d, expected %0d and %0d more",
                       p, counted[15:0], counted[23:16], data[15:0], data[23:16], 4 * rollover + 1, rollover));
    end
  endtask

  // Timeout replays on the ports of mask at once, through two REPLAY_NUM
  // rollovers, each with exactly one retrain pulse.
  task automatic scenario_timeout(bit [3:0] mask);
    bit [31:0] counted[Ports];
    int retrains[Ports];
    int passes[Ports];
    int base[Ports];
    for (int p = 0; p < Ports; p++)
      if (mask[p]) begin
        phy[p].auto_ack = 0;
        phy[p].m.allow_timeout = 1;
        phy[p].allow_retrain = 1;
        retrains[p] = phy[p].retrains;
        passes[p] = phy[p].m.passes;
        base[p] = phy[p].m.next_ext;
        cfg_read(RegCount + 8'(4 * p), counted[p]);
      end
    cfg_write(RegTimeout, 200);
    for (int p = 0; p < Ports; p++)
      if (mask[p])
        for (int i = 0; i < 3; i++)
          void'(xbar.send(4'b0001 << p, 16));

    fork
      if (mask[0]) timeout_rollovers(0, counted[0], retrains[0], passes[0], base[0]);
      if (mask[1]) timeout_rollovers(1, counted[1], retrains[1], passes[1], base[1]);
      if (mask[2]) timeout_rollovers(2, counted[2], retrains[2], passes[2], base[2]);
      if (mask[3]) timeout_rollovers(3, counted[3], retrains[3], passes[3], base[3]);
    join

    // timer disabled: no replay however long the ACK is held back
    cfg_write(RegControl, 32'h0000000F);
    for (int p = 0; p < Ports; p++)
      passes[p] = phy[p].m.passes;
    core_wait(700);
    for (int p = 0; p < Ports; p++)
      if (mask[p] && phy[p].m.passes > passes[p] + 1)
        fail($sformatf("port %0d: timeout replays with the replay timer disabled", p));
    for (int p = 0; p < Ports; p++)
      passes[p] = phy[p].m.passes;
    core_wait(700);
    for (int p = 0; p < Ports; p++)
      if (mask[p] && phy[p].m.passes != passes[p])
        fail($sformatf("port %0d: timeout replays with the replay timer disabled", p));
    cfg_write(RegControl, 32'h0000010F);
    for (int p = 0; p < Ports; p++)
      if (mask[p]) begin
        wait_passes(p, passes[p] + 1, 1000);
        send_dllp(p, 0, base[p] + 2, 0);
        phy[p].auto_ack = 1;
      end
    core_wait(30);
    cfg_write(RegTimeout, 2048);
    for (int p = 0; p < Ports; p++)
      if (mask[p])
        phy[p].m.allow_timeout = 0;
    note($sformatf("replay: ports %04b timeout replays, two rollovers with one retrain pulse each, timer enable obeyed", mask));
  endtask

  task automatic run_replay();
    watchdog_cycles = 30000;
    power_on();

    // port 3 wraps its sequence numbers under short TLPs and random NAKs
    phy[3].ready_mode = ReadyRandom;
    phy[3].ready_low_permille = 5;
    phy[3].ready_low_max = 4;
    phy[3].nak_permille = 4;
    xbar.gen_ports = 4'b1000;
    xbar.gen_len_min = 1;
    xbar.gen_len_max = 8;
    xbar.gen_whole = 0;
    xbar.gen_on = 1;

    fork
      replay_scenarios(0);
      replay_scenarios(1);
      replay_scenarios(2);
      begin
        // NAKs close together around the wrap, so replays cross it
        while (phy[3].m.next_ext < 4080)
          @(posedge pclk[3]);
        phy[3].nak_permille = 100;
        while (phy[3].m.next_ext < 4110)
          @(posedge pclk[3]);
        phy[3].nak_permille = 4;
        while (phy[3].m.next_ext < 4096 + 120)
          @(posedge pclk[3]);
        xbar.gen_on = 0;
        phy[3].nak_permille = 0;
        note($sformatf("replay: port 3 sent %0d TLPs, sequence numbers wrapped, %0d replay passes", phy[3].m.next_ext, phy[3].m.passes));
      end
    join
    phy[3].ready_mode = ReadyAlways;
    wait_port_idle(3);
    replay_scenarios(3);
    scenario_timeout(4'b1111);
  endtask

  // Quotas moved under traffic, refused writes, port enables and the
  // reclaim of an idle port's credits.
  task automatic run_quota();
    bit [31:0] data;
    bit error;
    int reclaims;
    watchdog_cycles = 20000;
    power_on();

    cfg_expect(RegId, IdValue);
    cfg_expect(RegControl, 32'h0000010F);
    cfg_expect(RegTimeout, 32'h00000800);
    for (int p = 0; p < Ports; p++) begin
      cfg_expect(RegQuota + 8'(4 * p), ResetQuota);
      cfg_expect(RegStatus + 8'(4 * p), ResetQuota);
      cfg_expect(RegCount + 8'(4 * p), 0);
    end
    cfg_expect(RegFree, StoreCells);
    note("quota: reset values read back");

    for (int p = 0; p < Ports; p++) begin
      phy[p].ready_mode = ReadyRandom;
      phy[p].ready_low_permille = 10;
      phy[p].ready_low_max = 12;
      phy[p].ack_delay_max = 40;
    end
    xbar.gen_ports = 4'hF;
    xbar.gen_len_min = 16;
    xbar.gen_len_max = 96;
    xbar.gen_whole = 1;
    xbar.gen_multicast_pct = 20;
    xbar.gen_on = 1;
    xbar.reclaim_all_pct = 50;
    core_wait(800);

    // lowered quota: a reclaim request, then held-back returns
    reclaims = xbar.reclaim_requests[0];
    cfg_write(RegQuota, 20);
    core_wait(30);
    if (xbar.reclaim_requests[0] != reclaims + 1)
      fail("quota: no reclaim request after port 0's quota fell below its issued credits");
    cfg_write(RegQuota + 4, 200);
    core_wait(1500);

    // refused accesses change nothing
    cfg_refused(RegQuota + 8, 257);
    cfg_refused(RegQuota + 8, 511);
    cfg_refused(RegQuota + 8, 256);
    cfg_refused(RegTimeout, 15);
    cfg_refused(RegTimeout, 0);
    cfg_refused(RegId, 0);
    cfg_refused(RegStatus, 5);
    cfg_refused(RegCount + 4, 0);
    cfg_refused(RegFree, 0);
    cfg_refused(8'h44, 0);
    cfg_refused(8'h0C, 0);
    cfg_refused(8'h11, 50);
    cfg_refused(8'hFC, 0);
    cfg_access(0, 8'h44, 0, error, data);
    if (!error)
      fail("quota: read of unknown address 0x44 was not refused");
    cfg_access(0, 8'h06, 0, error, data);
    if (!error)
      fail("quota: read of unaligned address 0x06 was not refused");
    cfg_expect(RegQuota, 20);
    cfg_expect(RegQuota + 4, 200);
    cfg_expect(RegQuota + 8, ResetQuota);
    cfg_expect(RegTimeout, 2048);
    // timeout replays are due while the timeout is 16
    for (int p = 0; p < Ports; p++)
      phy[p].m.allow_timeout = 1;
    cfg_write(RegTimeout, 32'hABCD0010);
    cfg_expect(RegTimeout, 16);
    cfg_write(RegTimeout, 2048);
    core_wait(300);
    for (int p = 0; p < Ports; p++)
      phy[p].m.allow_timeout = 0;
    cfg_write(RegQuota + 4, 32'hFFFFFE00 | 150);
    cfg_expect(RegQuota + 4, 150);
    note("quota: 15 refused accesses changed nothing, unused bits ignored");

    // more moves under traffic
    cfg_write(RegQuota + 12, 60);
    cfg_write(RegQuota + 8, 200);
    core_wait(1200);
    cfg_write(RegQuota, 100);
    cfg_write(RegQuota + 8, 90);
    core_wait(800);

    // a disabled port starts nothing once its FIFO has drained
    begin
      longint tlps;
      cfg_write(RegControl, 32'h0000010D);
      core_wait(300);
      tlps = phy[1].tlps;
      core_wait(500);
      if (phy[1].tlps != tlps || phy[1].in_tlp)
        fail($sformatf("quota: port 1 started %0d TLPs while disabled", phy[1].tlps - tlps));
      cfg_write(RegControl, 32'h0000010F);
      core_wait(300);
      if (phy[1].tlps == tlps)
        fail("quota: port 1 did not resume after its enable returned");
    end
    note("quota: port enable obeyed");

    // 256 credits parked on idle port 2 must move to port 3 by reclaim
    xbar.gen_ports = 4'b1011;
    core_wait(600);
    cfg_write(RegQuota, 20);
    cfg_write(RegQuota + 4, 100);
    cfg_write(RegQuota + 12, 100);
    cfg_write(RegQuota + 8, 256);
    begin
      int waited = 0;
      while (xbar.cell_credit[2] != 256) begin
        core_wait(1);
        waited++;
        if (waited > 4000) begin
          fail($sformatf("quota: port 2 holds %0d of its 256 credits", xbar.cell_credit[2]));
          break;
        end
      end
    end
    xbar.reclaim_all_pct = 100;
    begin
      int requests = xbar.reclaim_requests[2];
      int given = xbar.reclaimed[2];
      int waited = 0;
      cfg_write(RegQuota + 8, 0);
      cfg_write(RegQuota + 12, 256);
      while (xbar.reclaimed[2] - given < 256) begin
        core_wait(1);
        waited++;
        if (waited > 3000) begin
          fail($sformatf("quota: %0d credits reclaimed from idle port 2, expected 256", xbar.reclaimed[2] - given));
          break;
        end
      end
      if (xbar.reclaim_requests[2] != requests + 1)
        fail($sformatf("quota: %0d reclaim requests for the idle port, expected 1", xbar.reclaim_requests[2] - requests));
    end
    core_wait(600);
    note("quota: idle port 2 gave 256 credits back by reclaim, port 3 raised to 256");
  endtask

  // Metadata entries due together at a TLP end, and long cut-through TLPs,
  // while the FIFO is full.
  task automatic run_metadata();
    watchdog_cycles = 22000;
    power_on();
    phy[0].m.allow_timeout = 1;
    phy[1].m.allow_timeout = 1;
    cfg_write(RegQuota + 12, 54);
    cfg_write(RegQuota + 4, 200);

    fork
      // Each 2-cell TLP is sent once the port's backlog fits in its FIFO,
      // so that the sequencer waits on the TLP's own write for FIFO space.
      begin
        for (int i = 0; i < 160; i++) begin
          int cells = $urandom_range(0, 9) < 7 ? 2 : $urandom_range(1, 3);
          bit [3:0] mask = $urandom_range(0, 9) < 2 ? 4'b0101 : 4'b0001;
          int backlog = $urandom_range(3, 9);
          if (i % 20 == 0) begin
            phy[0].ready_mode = ReadyLow;
            for (int k = 0; k < 10; k++)
              void'(xbar.send(4'b0001, 16));
            core_wait(60);
            phy[0].ready_mode = ReadyDuty;
            phy[0].ready_duty_pct = $urandom_range(15, 60);
          end
          while (phy[0].m.pending_cells() > backlog)
            core_wait(1);
          core_wait($urandom_range(0, 3));
          void'(xbar.send(mask, 16 * (cells - 1) + $urandom_range(1, 16)));
        end
        wait_sent();
        note("metadata: port 0 took 160 TLPs, mostly of 2 cells, each written as the full FIFO freed");
      end
      begin
        int lengths[4] = '{1024, 2047, 1000, 1024};
        for (int round = 0; round < 4; round++) begin
          Tlp t;
          phy[1].ready_mode = ReadyLow;
          for (int i = 0; i < 10; i++)
            void'(xbar.send(4'b0010, 16));
          core_wait(80);
          t = xbar.send(4'b0010, lengths[round]);
          while (!t.accept_cycle)
            core_wait(1);
          phy[1].ready_mode = ReadyDuty;
          phy[1].ready_duty_pct = 30 + 20 * round;
          wait_delivered(t, 1, 8000);
          phy[1].ready_mode = ReadyRandom;
          phy[1].ready_low_permille = 50;
          phy[1].ready_low_max = 5;
          core_wait(100);
        end
        note("metadata: port 1 took 1024, 2047, 1000 and 1024 DW TLPs cut through behind a full FIFO");
      end
      begin
        phy[2].ready_mode = ReadyRandom;
        phy[2].ready_low_permille = 20;
        phy[2].ready_low_max = 30;
      end
    join
    wait_sent();

    for (int p = 0; p < Ports; p++)
      held_replay(p);
  endtask

  // TLPs held unacknowledged on one port while the other ports churn the
  // store near its limit, then replayed twice. Their cells sit in every bank
  // and in rows above 127, and their next pointers must survive the writes
  // of other cells in the same rows.
  task automatic held_replay(int p);
    Tlp last;
    int cells = 0;
    int passes;
    for (int q = 0; q < Ports; q++) begin
      phy[q].ready_mode = ReadyDuty;
      phy[q].ready_duty_pct = 60;
      phy[q].ack_delay_max = 80;
    end
    phy[p].ready_mode = ReadyAlways;
    phy[p].ack_delay_max = 4;
    xbar.gen_ports = 4'hF & ~(4'b0001 << p);
    xbar.gen_len_min = 8;
    xbar.gen_len_max = 100;
    xbar.gen_whole = 0;
    xbar.gen_multicast_pct = 20;
    xbar.gen_on = 1;
    wait_port_idle(p);
    phy[p].auto_ack = 0;
    phy[p].m.allow_timeout = 1;
    core_wait(300);
    while (cells + 7 <= quota[p] - 4 && cells < 100) begin
      int len = $urandom_range(17, 100);
      last = xbar.send(4'b0001 << p, len);
      cells += (len + 15) / 16;
      core_wait($urandom_range(4, 16));
    end
    wait_delivered(last, p);
    for (int round = 0; round < 2; round++) begin
      core_wait(500);
      passes = phy[p].m.passes;
      send_dllp(p, 1, phy[p].m.acked_ext, 0);
      wait_passes(p, passes + 1);
      wait_replayed(p, phy[p].m.next_ext - 1, 8000);
    end
    send_dllp(p, 0, phy[p].m.next_ext - 1, 0);
    phy[p].auto_ack = 1;
    phy[p].m.allow_timeout = 0;
    xbar.gen_on = 0;
    wait_sent();
    note($sformatf("metadata: port %0d held %0d cells under churn on the other ports and replayed them twice", p, cells));
  endtask

  // core_rst_n alone in mid-traffic
  task automatic core_reset_once(int index, bit config_first);
    longint nullified = 0;
    int downs[Ports];
    longint discarded = xbar.discarded_cells;
    string first;
    for (int p = 0; p < Ports; p++) begin
      nullified -= phy[p].nullified;
      downs[p] = phy[p].downs;
    end
    xbar.keep_sending = 14;
    core_reset_pulse(5);

    while (!xbar.o_stop_ack)
      core_wait(1);
    xbar.gen_on = 0;
    if (config_first) begin
      ConfigRequest request = new(0, RegId, 0);
      xbar.cfg_queue.push_back(request);
      fork
        begin
          while (!request.done && !request.aborted)
            core_wait(1);
          if (request.aborted || request.rdata != IdValue || request.error)
            fail($sformatf("core_reset: ID read in the first cycle returned 0x%08h, error %0d", request.rdata, request.error));
          if (request.accept_cycle != xbar.release_cycle + 1)
            fail("core_reset: the ID read was not sent in the first cycle after xbar_stop_req fell");
        end
      join_none
    end else begin
      Tlp t = xbar.send(4'b1111, 48);
      fork
        begin
          while (xbar.stopping || t.accept_cycle == 0)
            core_wait(1);
          if (t.accept_cycle != xbar.release_cycle + 1)
            fail("core_reset: the TLP for the first cycle after xbar_stop_req fell was not sent then");
        end
      join_none
    end
    wait_links_up(600);
    for (int p = 0; p < Ports; p++) begin
      nullified += phy[p].nullified;
      if (phy[p].downs != downs[p] + 1)
        fail($sformatf("core_reset: dl_reset of port %0d rose %0d times, expected once", p, phy[p].downs - downs[p]));
    end
    if (index < 3 && nullified == 0)
      fail($sformatf("core_reset: reset %0d cut no TLP, so the nullify beat went unchecked", index));
    first = config_first ? "an ID read" : "a 4-port TLP";
    note($sformatf("core_reset: reset %0d done, %0d TLPs nullified, %0d cells sent while stopped, %s in the first cycle",
             index, nullified, xbar.discarded_cells - discarded, first));
    core_wait(20);
    cfg_expect(RegControl, 32'h0000010F);
    cfg_expect(RegTimeout, 32'h00000800);
    for (int p = 0; p < Ports; p++) begin
      cfg_expect(RegQuota + 8'(4 * p), ResetQuota);
      cfg_expect(RegCount + 8'(4 * p), 0);
    end
    xbar.gen_on = 1;
  endtask

  task automatic run_core_reset();
    watchdog_cycles = 14000;
    power_on();
    xbar.gen_ports = 4'hF;
    xbar.gen_len_min = 48;
    xbar.gen_len_max = 128;
    xbar.gen_whole = 1;
    xbar.gen_multicast_pct = 30;
    xbar.gen_on = 1;
    core_wait(700);

    // registers away from their reset values, and a reclaim left unanswered
    cfg_write(RegControl, 32'h0000000F);
    cfg_write(RegTimeout, 999);
    cfg_write(RegQuota + 12, 100);
    cfg_write(RegQuota + 4, 150);
    xbar.reclaim_delay_max = 2000;
    xbar.reclaim_during_stop = 1;
    cfg_write(RegQuota + 8, 30);
    core_wait(300);
    core_reset_once(1, 0);
    xbar.reclaim_delay_max = 20;
    xbar.reclaim_during_stop = 0;

    core_wait(900);
    core_reset_once(2, 1);

    // no TLP in flight this time
    xbar.gen_on = 0;
    drain();
    core_wait(50);
    core_reset_once(3, 0);
    core_wait(600);

    // the reset against every cell of a write
    drain();
    settle_credits();
    for (int phase = -3; phase <= 9; phase++)
      reset_meets_cells(phase);
  endtask

  // Six 8-cell TLPs go out on consecutive cycles, and the core reset takes
  // effect while the block holds cell number phase of the first one (a
  // negative phase lands before its head). Every port then gets traffic, and
  // the store and the credits must be back to their idle values.
  task automatic reset_meets_cells(int phase);
    bit [3:0] masks[6] = '{4'b0001, 4'b0110, 4'b1000, 4'b1111, 4'b0101, 4'b1010};
    int head_delay = phase < 2 ? 2 - phase : 0;
    int reset_delay = phase > 2 ? phase - 2 : 0;
    xbar.keep_sending = 0;
    fork
      begin
        core_wait(head_delay);
        foreach (masks[i])
          void'(xbar.send(masks[i], 128));
      end
      begin
        core_wait(reset_delay);
        core_reset_pulse(3 + (phase + 3) % 3);
      end
    join
    wait_links_up(600);

    // fresh traffic after the reset
    for (int p = 0; p < Ports; p++)
      void'(xbar.send(4'b0001 << p, $urandom_range(1, 80)));
    void'(xbar.send(4'b1111, 100));
    wait_sent();
    drain();
    settle_credits();
    check_store_idle();
    note($sformatf("core_reset: reset at cell %0d of a write left the store and the credits idle", phase));
  endtask

  // Each pclkN_rst_n alone in mid-traffic
  task automatic port_reset_once(int p, realtime length, bit stalled);
    bit [31:0] count_before;
    bit [31:0] count_after;
    int first = phy[p].first_ready_dllps;
    int waited = 0;
    cfg_read(RegCount + 8'(4 * p), count_before);
    if (stalled) begin
      phy[p].ready_mode = ReadyLow;
      core_wait(120);
    end else begin
      // a 12-cell TLP for this port is being written, and the port is sending
      bit ready = 0;
      for (int attempt = 0; attempt < 20 && !ready; attempt++) begin
        bit [3:0] mask = 4'b0001 << p;
        Tlp t;
        if ($urandom_range(0, 1))
          mask[$urandom_range(0, 3)] = 1'b1;
        t = xbar.send(mask, 192);
        while (xbar.cur != t && waited < 4000) begin
          core_wait(1);
          waited++;
        end
        for (int i = 0; i < 7 && !ready; i++) begin
          ready = xbar.cur == t && phy[p].in_tlp;
          if (!ready)
            core_wait(1);
        end
      end
      if (!ready)
        fail($sformatf("port_reset: no TLP being written for port %0d while it was sending", p));
    end
    fork
      port_reset_pulse(p, length);
      begin
        dllp_t entry;
        port_wait(p, 5);
        entry.nak = 0;
        entry.seq = 12'd2000;
        entry.when_down = 1;
        entry.gap = 64;
        phy[p].directed.push_back(entry);
        cfg_expect(RegStatus + 8'(4 * p), 32'h01000000, 32'h01000000);
      end
    join
    waited = 0;
    while (!phy[p].m.up) begin
      core_wait(1);
      waited++;
      if (waited > 6000) begin
        fail($sformatf("port_reset: port %0d did not come back up", p));
        return;
      end
    end
    phy[p].ready_mode = ReadyRandom;
    port_wait(p, 80);
    if (phy[p].first_ready_dllps != first + 1)
      fail($sformatf("port_reset: port %0d: the DLLP presented as dllp_ready rose was not taken then", p));
    cfg_read(RegCount + 8'(4 * p), count_after);
    if (count_after[31:24] != count_before[31:24] + 1 && count_after[31:24] != 1)
      fail($sformatf("port_reset: port %0d: ignored DLLPs went from %0d to %0d, the DLLP after the reset was lost",
                     p, count_before[31:24], count_after[31:24]));
    if (stalled)
      note($sformatf("port_reset: port %0d reset for %0.1f ns with a full FIFO and tx_ready low, first DLLP taken", p, length));
    else
      note($sformatf("port_reset: port %0d reset for %0.1f ns in mid-TLP, first DLLP taken", p, length));
  endtask

  task automatic run_port_reset();
    watchdog_cycles = 26000;
    power_on();
    for (int p = 0; p < Ports; p++) begin
      phy[p].ready_mode = ReadyRandom;
      phy[p].ready_low_permille = 5;
      phy[p].ready_low_max = 8;
      phy[p].ack_delay_max = 120;
    end
    xbar.gen_ports = 4'hF;
    xbar.gen_len_min = 16;
    xbar.gen_len_max = 128;
    xbar.gen_whole = 1;
    xbar.gen_multicast_pct = 30;
    xbar.gen_on = 1;
    core_wait(600);
    for (int p = 0; p < Ports; p++) begin
      port_reset_once(p, 6.0 + 3 * p, 0);
      core_wait(500);
    end
    port_reset_once(1, 10.0, 1);
    core_wait(500);
    port_reset_once(2, 10.0, 0);
    port_reset_once(2, 40.0, 0);
    core_wait(400);

    // one-DW TLPs that meet the reset, with no other traffic
    xbar.gen_on = 0;
    drain();
    for (int p = 0; p < Ports; p++)
      phy[p].ack_delay_max = 4;
    for (int p = 0; p < Ports; p++) begin
      int holder = (p + 2) % Ports;
      cfg_write(RegControl, control & ~(32'h1 << holder));
      for (int delay = 2; delay < 8; delay++)
        reset_meets_tlp(p, holder, delay);
      cfg_write(RegControl, control | (32'h1 << holder));
      wait_port_idle(holder);
      note($sformatf("port_reset: port %0d swept against one-DW TLPs, port %0d then sent its share intact", p, holder));
    end
  endtask

  // A one-DW TLP in queue slot 5 is accepted delay core cycles after
  // the port reset pin falls, so that over the sweep it arrives just before,
  // with and just after the port goes down in the core. It may be sent or
  // dropped, and the ledger at the end of the run checks that its cell came
  // back to the store.
  // The TLP in slot 1 also goes to holder, whose transmit is off for the
  // whole sweep, so its cell outlives port p's release of it. Slot 1 differs
  // from slot 5 only in the top index bit, so a flush that read the wrong
  // slot would free that cell early and holder would later send whatever the
  // next TLPs wrote there.
  task automatic reset_meets_tlp(int p, int holder, int delay);
    int waited = 0;
    realtime pclk_edge;
    int count = (13 - phy[p].m.next_ext % 8) % 8;
    if (count < 4)
      count += 8;
    for (int i = 0; i < count; i++) begin
      bit [3:0] mask = 4'b0001 << p;
      if (i == count - 4)
        mask[holder] = 1'b1;
      void'(xbar.send(mask, 1 + i % 3));
    end
    wait_sent();
    wait_port_idle(p);
    core_wait(40);

    // Every step starts from the same phase of pclkN against core_clk, so
    // that one more cycle of delay moves the TLP by exactly one core cycle
    // against the port-down level.
    do begin
      @(posedge pclk[p]);
      pclk_edge = $realtime;
      @(posedge core_clk);
    end while ($realtime - pclk_edge < 0.4 || $realtime - pclk_edge >= 0.5);
    fork
      port_reset_pulse(p, 6.0);
      begin
        core_wait(delay);
        void'(xbar.send(4'b0001 << p, 1));
      end
    join
    while (!phy[p].m.up) begin
      core_wait(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("port_reset: port %0d did not come back up after the reset %0d cycles ahead of a TLP", p, delay));
        return;
      end
    end
    wait_sent();
  endtask

  // Worst case for the bank arbiter that the quota rules allow
  task automatic run_banks();
    Tlp first;
    Tlp last;
    bit [31:0] data;
    int waited = 0;
    watchdog_cycles = 14000;
    power_on();
    xbar.reclaim_all_pct = 100;
    cfg_write(RegQuota + 8, 0);
    cfg_write(RegQuota + 12, 0);
    cfg_write(RegQuota, 256);
    cfg_write(RegQuota + 4, 255);
    while (!(xbar.cell_credit[0] == 256 && xbar.cell_credit[1] == 255 && xbar.cell_credit[2] == 0 && xbar.cell_credit[3] == 0)) begin
      core_wait(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("banks: credits %0d/%0d/%0d/%0d, expected 256/255/0/0",
                       xbar.cell_credit[0], xbar.cell_credit[1], xbar.cell_credit[2], xbar.cell_credit[3]));
        return;
      end
    end

    // port 1 stalled on all of its 255 cells
    phy[1].ready_mode = ReadyLow;
    phy[1].auto_ack = 0;
    phy[1].m.allow_timeout = 1;
    for (int i = 0; i < 51; i++)
      void'(xbar.send(4'b0010, 80));
    wait_sent();
    core_wait(100);
    cfg_expect(RegFree, StoreCells - 255);
    cfg_expect(RegStatus + 4, 255, 32'h1FF);

    // burst of multi-cell TLPs to port 0
    for (int i = 0; i < 60; i++) begin
      Tlp t = xbar.send(4'b0001, 64);
      if (i == 0)
        first = t;
      last = t;
    end
    phy[0].strict_from = first.id;
    phy[0].strict_to = last.id;
    phy[0].bubbles = 0;
    wait_sent();
    if (last.accept_cycle - first.accept_cycle != 236)
      fail($sformatf("banks: 240 cells took %0d cycles to write", last.accept_cycle - first.accept_cycle + 4));
    wait_delivered(first, 0);
    if (phy[0].first_id != first.id)
      fail("banks: the burst was not the first traffic of port 0");
    note($sformatf("banks: first beat of port 0 %0.3f ns after its cell", phy[0].first_beat_time - first.accept_time));
    if (phy[0].first_beat_time - first.accept_time > 12.0)
      fail($sformatf("banks: first beat of port 0 came %0.3f ns after its cell was accepted",
                     phy[0].first_beat_time - first.accept_time));
    wait_delivered(last, 0, 3000);
    if (phy[0].bubbles != 0)
      fail($sformatf("banks: port 0 missed %0d beats with 511 cells in use", phy[0].bubbles));
    note("banks: 240 cells written on consecutive cycles with 511 in use, port 0 at full rate");
    phy[1].ready_mode = ReadyAlways;
    phy[1].auto_ack = 1;
  endtask

  // Counterexamples of the protocol models, one case each, every case on at
  // least two ports. P-1 (quota rule) and P-2 (readiness check) are covered
  // by the banks and metadata runs, so they have no case here.
  task automatic run_models();
    watchdog_cycles = 40000;
    power_on();
    models_r5();
    models_r3();
    models_r4();
    models_p3();
    models_r1();
    models_r2();
  endtask

  function automatic void log_start(int p);
    phy[p].log.delete();
    phy[p].log_on = 1;
  endfunction

  // index of the first logged transmission of t from start on, or -1
  function automatic int log_find(int p, Tlp t, bit replay, int start = 0);
    for (int i = start; i < phy[p].log.size(); i++)
      if (phy[p].log[i].t == t && phy[p].log[i].replay == replay)
        return i;
    return -1;
  endfunction

  task automatic wait_logged(int p, Tlp t, bit replay, int limit, string what);
    int waited = 0;
    forever begin
      int index = log_find(p, t, replay);
      if (index >= 0 && phy[p].log[index].ended)
        break;
      core_wait(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d: %s (%0d core cycles)", p, what, limit));
        return;
      end
    end
  endtask

  task automatic wait_up(int p, int limit = 3000);
    int waited = 0;
    while (!phy[p].m.up) begin
      core_wait(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d did not come back up after its reset", p));
        return;
      end
    end
  endtask

  task automatic wait_port_credits(int p, int limit = 2000);
    int waited = 0;
    while (!(xbar.cell_credit[p] == quota[p] && xbar.tlp_credit[p] == TlpCredits && !xbar.reclaim_pending[p])) begin
      core_wait(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d: crossbar holds %0d of %0d cell credits and %0d of 8 TLP credits", p,
                       xbar.cell_credit[p], quota[p], xbar.tlp_credit[p]));
        return;
      end
    end
  endtask

  // R-5: one TLP and no DLLP. Only the replay timer can resend it, and not
  // before REPLAY_TIMEOUT core cycles have passed since it was accepted.
  task automatic r5_port(int p, output realtime delay);
    Tlp t;
    TxRecord first;
    TxRecord again;
    realtime timeout = replay_timeout * core_period;
    delay = 0;
    wait_port_idle(p);
    phy[p].auto_ack = 0;
    phy[p].m.allow_timeout = 1;
    log_start(p);
    t = xbar.send(4'b0001 << p, 16);
    wait_logged(p, t, 1, replay_timeout + 400, "R-5: single TLP not resent by the replay timer");
    if (failed)
      return;
    if (log_find(p, t, 0) != 0 || log_find(p, t, 1) != 1) begin
      fail($sformatf("R-5: port %0d: %0d transmissions before the first replay of the single TLP", p, log_find(p, t, 1)));
      return;
    end
    first = phy[p].log[0];
    again = phy[p].log[1];
    delay = again.sop_time - first.sop_time;
    if (again.sop_time < t.accept_time + timeout)
      fail($sformatf("R-5: port %0d resent its TLP %0.3f ns after accepting it, REPLAY_TIMEOUT is %0d cycles (%0.3f ns)",
                     p, again.sop_time - t.accept_time, replay_timeout, timeout));
    if (again.sop_time > first.eop_time + timeout + 24.0)
      fail($sformatf("R-5: port %0d resent its TLP %0.3f ns after the eop beat, more than REPLAY_TIMEOUT %0.3f ns and 24 ns",
                     p, again.sop_time - first.eop_time, timeout));
    send_dllp(p, 0, first.seq, 0);
    phy[p].auto_ack = 1;
    core_wait(40);
    phy[p].m.allow_timeout = 0;
    phy[p].log_on = 0;
  endtask

  task automatic models_r5();
    realtime delay[Ports];
    cfg_write(RegTimeout, 100);
    fork
      r5_port(0, delay[0]);
      r5_port(1, delay[1]);
      r5_port(2, delay[2]);
      r5_port(3, delay[3]);
    join
    note($sformatf("models: R-5 ports 0-3, one TLP and no DLLP, resent %0.1f/%0.1f/%0.1f/%0.1f ns after its sop, REPLAY_TIMEOUT 100 (%0.1f ns)",
                   delay[0], delay[1], delay[2], delay[3], 100 * core_period));
    cfg_write(RegTimeout, 2048);
  endtask

  // R-3: the timeout asks for a replay while TLP 1, longer than the FIFO,
  // is still being read behind tx_ready low. The ACK of TLP 0 comes before
  // the replay can start, so TLP 0 must be skipped.
  task automatic r3_port(int p, output int resent);
    Tlp t0;
    Tlp t1;
    bit [31:0] status;
    int base;
    int waited = 0;
    resent = 0;
    wait_port_idle(p);
    cfg_write(RegTimeout, 16);
    phy[p].auto_ack = 0;
    phy[p].m.allow_timeout = 1;
    base = phy[p].m.next_ext;
    log_start(p);
    t0 = xbar.send(4'b0001 << p, 16);
    t1 = xbar.send(4'b0001 << p, 192);
    while (!(phy[p].in_tlp && phy[p].cur == t1)) begin
      @(posedge pclk[p]);
      waited++;
      if (waited > 400) begin
        fail($sformatf("R-3: port %0d never started TLP 1", p));
        return;
      end
    end
    phy[p].ready_mode = ReadyLow;

    // REPLAY_NUM shows the timeout before the ACK goes out
    waited = 0;
    do begin
      cfg_read(RegStatus + 8'(4 * p), status);
      waited++;
    end while (status[17:16] == 0 && waited < 20);
    if (status[17:16] != 1) begin
      fail($sformatf("R-3: port %0d: REPLAY_NUM %0d with TLP 1 held, expected 1 after the timeout", p, status[17:16]));
      return;
    end
    send_dllp(p, 0, base, 0);
    cfg_write(RegTimeout, 2048);
    core_wait(100);
    phy[p].ready_mode = ReadyAlways;
    wait_logged(p, t1, 1, 2000, "R-3: TLP 1 not resent after the ACK of TLP 0");
    send_dllp(p, 0, base + 1, 0);
    phy[p].auto_ack = 1;
    core_wait(40);

    foreach (phy[p].log[i])
      if (phy[p].log[i].replay) begin
        if (phy[p].log[i].t != t1)
          fail($sformatf("R-3: port %0d resent seq %0d after the ACK of seq %0d, only seq %0d was due", p,
                         phy[p].log[i].seq, phy[p].m.seq_of(base), phy[p].m.seq_of(base + 1)));
        resent++;
      end
    phy[p].m.allow_timeout = 0;
    phy[p].log_on = 0;
  endtask

  task automatic models_r3();
    int resent[Ports];
    r3_port(1, resent[1]);
    r3_port(3, resent[3]);
    note($sformatf("models: R-3 ports 1 and 3, ACK of TLP 0 after a timeout of 16 cycles, TLP 1 alone resent (%0d and %0d times)",
                   resent[1], resent[3]));
  endtask

  // R-4: an ACK of sequence 0 is taken by the last pclk edge before the
  // reset pin falls. On the new link it must not acknowledge the new TLP 0
  // nor count as ignored. With acks 2 the same ACK also comes one cycle
  // earlier, so that the last one waits in the merge register behind the
  // crossing.
  task automatic r4_port(int p, int acks, output realtime delay);
    Tlp old_tlp;
    Tlp new_tlp;
    bit [31:0] count_before;
    bit [31:0] count_after;
    dllp_t entry;
    int ignored;
    int taken;
    int credit;
    int index;
    int waited = 0;
    delay = 0;

    // a fresh link, so that sequence 0 is the TLP on both sides of the reset
    wait_port_idle(p);
    port_reset_pulse(p, 6.0);
    wait_up(p);
    wait_port_credits(p);
    phy[p].auto_ack = 0;
    cfg_read(RegCount + 8'(4 * p), count_before);
    old_tlp = xbar.send(4'b0001 << p, 16);
    wait_delivered(old_tlp, p);
    if (phy[p].m.seq_of(phy[p].m.next_ext - 1) != 0)
      fail($sformatf("R-4: port %0d: old TLP has seq %0d, expected 0", p, phy[p].m.seq_of(phy[p].m.next_ext - 1)));

    // the ACK is taken at edge k and the pin falls 0.3 ns after it
    entry.nak = 0;
    entry.seq = 0;
    entry.when_down = 0;
    entry.gap = 0;
    taken = phy[p].dllps_taken;
    repeat (acks)
      phy[p].directed.push_back(entry);
    while (phy[p].directed.size() > 0) begin
      @(posedge pclk[p]);
      waited++;
      if (waited > 200) begin
        fail($sformatf("R-4: port %0d did not take the ACK", p));
        return;
      end
    end
    #0.3;
    pclk_rst_n[p] = 0;
    phy[p].pin_reset_fall();
    if (phy[p].dllps_taken != taken + acks || phy[p].last_dllp_cycle != phy[p].cycle - 1)
      fail($sformatf("R-4: port %0d: the ACK was not taken in the last cycle before the reset", p));
    #6.0;
    pclk_rst_n[p] = 1;
    phy[p].pin_reset_rise();
    wait_up(p);
    wait_port_credits(p);

    // new TLP 0 with no ACK: only the timer may resend it
    ignored = phy[p].m.ignored_expected;
    phy[p].m.allow_timeout = 1;
    log_start(p);
    credit = xbar.cell_credit[p];
    new_tlp = xbar.send(4'b0001 << p, 16);
    waited = 0;
    while (!(log_find(p, new_tlp, 1) >= 0 && phy[p].log[log_find(p, new_tlp, 1)].ended)) begin
      core_wait(1);
      waited++;
      if (new_tlp.accept_cycle != 0 && xbar.cell_credit[p] != credit - 1) begin
        fail($sformatf("R-4: port %0d: crossbar holds %0d cell credits after the new TLP 0, expected %0d: its credit came back with no ACK",
                       p, xbar.cell_credit[p], credit - 1));
        return;
      end
      if (waited > replay_timeout + 600) begin
        fail($sformatf("R-4: port %0d: new TLP 0 not resent %0d core cycles after it was queued, as if the old ACK had released it",
                       p, waited));
        return;
      end
    end
    index = log_find(p, new_tlp, 1);
    if (log_find(p, new_tlp, 0) != 0 || phy[p].log[index].seq != 0)
      fail($sformatf("R-4: port %0d: the new TLP was not sent first with seq 0", p));
    delay = phy[p].log[index].sop_time - phy[p].log[0].sop_time;
    core_wait(30);
    if (xbar.cell_credit[p] != credit - 1)
      fail($sformatf("R-4: port %0d: credit of the new TLP 0 came back with no ACK", p));
    cfg_read(RegCount + 8'(4 * p), count_after);
    if (count_after[31:24] != count_before[31:24] || phy[p].m.ignored_expected != ignored)
      fail($sformatf("R-4: port %0d: ignored DLLPs went from %0d to %0d over the reset", p, count_before[31:24], count_after[31:24]));
    send_dllp(p, 0, 0, 0);
    phy[p].auto_ack = 1;
    core_wait(40);
    phy[p].m.allow_timeout = 0;
    phy[p].log_on = 0;
  endtask

  task automatic models_r4();
    realtime delay[Ports];
    cfg_write(RegTimeout, 150);
    r4_port(0, 1, delay[0]);
    r4_port(2, 2, delay[2]);
    cfg_write(RegTimeout, 2048);
    note($sformatf("models: R-4 ports 0 and 2 (two ACKs on 2), ACK taken just before the reset pin fell, new TLP 0 resent by the timer after %0.1f and %0.1f ns",
                   delay[0], delay[2]));
  endtask

  // P-3: a TLP accepted in each core cycle from just before the fall of the
  // reset pin until well after the port is down in core_clk. Whether it was
  // stored and flushed or left out of the mask, no beat of it may follow
  // the fall of dl_reset. Odd delays add a second port to the mask, and
  // every other pair of delays uses 8 cells, so that the TLP is still being
  // written when the port goes down.
  task automatic p3_port(int p, output int earliest, output int latest);
    int partner = (p + 1) % Ports;
    earliest = 1000;
    latest = -1000;
    for (int delay = 0; delay <= 15; delay++) begin
      Tlp t;
      Tlp marker;
      bit [3:0] mask = 4'b0001 << p;
      int length = (delay / 2) % 2 ? 128 : 16;
      longint fall_cycle;
      int accepted;
      if (delay % 2)
        mask[partner] = 1'b1;
      wait_port_idle(p);
      wait_port_credits(p);
      log_start(p);
      fork
        begin
          core_wait(3);
          @(posedge pclk[p]);
          #0.3;
          pclk_rst_n[p] = 0;
          phy[p].pin_reset_fall();
          fall_cycle = core_cycles;
          #6.0;
          pclk_rst_n[p] = 1;
          phy[p].pin_reset_rise();
        end
        begin
          core_wait(delay);
          t = xbar.send(mask, length);
        end
      join
      wait_up(p);
      marker = xbar.send(4'b0001 << p, 16);
      wait_delivered(marker, p);
      accepted = int'(t.accept_cycle - fall_cycle);
      if (accepted < earliest)
        earliest = accepted;
      if (accepted > latest)
        latest = accepted;
      foreach (phy[p].log[i])
        if (phy[p].log[i].t == t && phy[p].log[i].sop_time >= phy[p].up_time)
          fail($sformatf("P-3: port %0d sent seq %0d, the TLP accepted %0d core cycles after its reset pin fell, %0.3f ns after dl_reset fell",
                         p, phy[p].log[i].seq, accepted, phy[p].log[i].sop_time - phy[p].up_time));
      if (mask[partner])
        wait_delivered(t, partner);
      wait_port_idle(p);
      wait_port_credits(p, 1000);
      phy[p].log_on = 0;
    end
  endtask

  task automatic models_p3();
    int earliest[Ports];
    int latest[Ports];
    p3_port(1, earliest[1], latest[1]);
    p3_port(2, earliest[2], latest[2]);
    note($sformatf("models: P-3 ports 1 and 2, TLPs accepted %0d to %0d cycles from the reset pin fall, none sent after dl_reset fell, credits back",
                   earliest[1] < earliest[2] ? earliest[1] : earliest[2], latest[1] > latest[2] ? latest[1] : latest[2]));
  endtask

  // R-1: with a quota of 256, TLP 0 is held on the pins in its replay while
  // an ACK of every TLP frees the ring, so that the new TLPs reuse the ring
  // index of TLP 0. With head_cells above 1 the ACK also finds TLP 0 still
  // being read from the store.
  task automatic r1_port(int p, int head_cells, output int resent);
    Tlp t0;
    Tlp t;
    Tlp first_new;
    int count = 257 - head_cells;
    int base;
    int held;
    int index;
    int waited = 0;
    resent = 0;
    for (int q = 0; q < Ports; q++)
      if (q != p)
        cfg_write(RegQuota + 8'(4 * q), 85);
    cfg_write(RegQuota + 8'(4 * p), 256);
    settle_credits();
    wait_port_idle(p);
    phy[p].auto_ack = 0;
    phy[p].m.allow_timeout = 1;
    base = phy[p].m.next_ext;
    log_start(p);
    t0 = xbar.send(4'b0001 << p, 16 * head_cells);
    for (int i = 1; i < count; i++)
      t = xbar.send(4'b0001 << p, 16);
    wait_sent(4000);
    wait_delivered(t, p, 4000);

    // hold TLP 0 after two beats of its replay, then acknowledge everything
    while (!(phy[p].in_tlp && phy[p].cur == t0 && phy[p].cur_replay && phy[p].beat_index >= 2)) begin
      @(posedge pclk[p]);
      waited++;
      if (waited > replay_timeout + 2000) begin
        fail($sformatf("R-1: port %0d: no timeout replay of TLP 0", p));
        return;
      end
    end
    phy[p].ready_mode = ReadyLow;
    send_dllp(p, 0, base + count - 1, 0);
    for (int i = 0; i < count - 1; i++) begin
      t = xbar.send(4'b0001 << p, 16);
      if (i == 0)
        first_new = t;
    end
    if (head_cells == 1)
      wait_sent(3000);
    else
      core_wait(300);
    phy[p].ready_mode = ReadyAlways;
    phy[p].auto_ack = 1;
    wait_sent(3000);
    wait_delivered(t, p, 6000);

    held = log_find(p, t0, 1);
    index = held + 1;
    while (index < phy[p].log.size() && phy[p].log[index].replay)
      index++;
    if (held < 0 || !phy[p].log[held].ended || index >= phy[p].log.size()) begin
      fail($sformatf("R-1: port %0d: held replay of TLP 0 or the first new TLP missing from the log", p));
      return;
    end
    if (phy[p].log[index].t != first_new || phy[p].log[index].seq != 12'(base + count))
      fail($sformatf("R-1: port %0d: first new TLP after the held replay is id %0d seq %0d, expected id %0d seq %0d", p,
                     phy[p].log[index].t.id, phy[p].log[index].seq, first_new.id, phy[p].m.seq_of(base + count)));
    resent = index - held - 1;
    core_wait(40);
    phy[p].m.allow_timeout = 0;
    phy[p].log_on = 0;
  endtask

  task automatic models_r1();
    int resent[3];
    cfg_write(RegTimeout, 1500);
    r1_port(0, 1, resent[0]);
    r1_port(3, 1, resent[1]);
    r1_port(1, 12, resent[2]);
    cfg_write(RegTimeout, 2048);
    for (int q = 0; q < Ports; q++)
      if (quota[q] > ResetQuota)
        cfg_write(RegQuota + 8'(4 * q), ResetQuota);
    for (int q = 0; q < Ports; q++)
      cfg_write(RegQuota + 8'(4 * q), ResetQuota);
    settle_credits();
    note($sformatf("models: R-1 ports 0 and 3 (and 1 with a 12-cell TLP 0), quota 256, TLP 0 held in its replay, new TLPs from seq 256 on (%0d/%0d/%0d replays drained first)",
                   resent[0], resent[1], resent[2]));
  endtask

  // R-2: the ACK of a replayed 12-cell TLP comes while the replay is held on
  // the pins after its sop beat. The FIFO holds at most FIFO_DEPTH of its
  // cells, so the rest are still in the store, and no credit may come back
  // while tx_ready stays low. Once the last cell is in the FIFO the release
  // may come before the eop beat. With the quota at 12 the next TLP waits for
  // those very credits and reuses the cells while the replay drains. An
  // early return is recorded and the case goes on, so that the data of the
  // replay and of the next TLP are checked as well.
  task automatic r2_port(int p, output int held_cycles, output string symptom);
    Tlp t;
    Tlp next;
    TxRecord first;
    int returns;
    int index;
    int waited = 0;
    longint ack_cycle;
    longint early_cycle = 0;
    int early_beat = 0;
    held_cycles = 0;
    symptom = "";
    wait_port_idle(p);
    cfg_write(RegQuota + 8'(4 * p), 12);
    settle_credits();
    phy[p].auto_ack = 0;
    phy[p].m.allow_timeout = 1;
    log_start(p);
    t = xbar.send(4'b0001 << p, 192);
    while (!(phy[p].in_tlp && phy[p].cur == t && phy[p].cur_replay)) begin
      @(posedge pclk[p]);
      waited++;
      if (waited > replay_timeout + 400) begin
        fail($sformatf("R-2: port %0d: no timeout replay", p));
        return;
      end
    end
    phy[p].ready_mode = ReadyLow;
    first = phy[p].log[0];
    returns = xbar.cell_returns[p];
    next = xbar.send(4'b0001 << p, 16);
    send_dllp(p, 0, first.seq, 0);
    ack_cycle = core_cycles;

    // the replay stays held for 200 core cycles, then finishes
    index = log_find(p, t, 1);
    while (!phy[p].log[index].ended) begin
      if (xbar.cell_returns[p] != returns && early_cycle == 0 && core_cycles - ack_cycle < 200) begin
        early_cycle = core_cycles;
        early_beat = phy[p].beat_index;
      end
      if (core_cycles - ack_cycle == 200)
        phy[p].ready_mode = ReadyAlways;
      core_wait(1);
    end
    held_cycles = int'(core_cycles - ack_cycle);
    if (early_cycle != 0) begin
      symptom = $sformatf("port %0d: cell credit back %0d core cycles after the ACK with beat %0d of the replayed 12-cell seq %0d held by tx_ready low",
                          p, early_cycle - ack_cycle, early_beat, first.seq);
    end
    if (phy[p].log[index].lcrc != first.lcrc)
      fail($sformatf("R-2: port %0d: replay LCRC %08h, first transmission %08h", p, phy[p].log[index].lcrc, first.lcrc));
    phy[p].auto_ack = 1;
    wait_delivered(next, p);
    core_wait(40);
    phy[p].m.allow_timeout = 0;
    phy[p].log_on = 0;
    cfg_write(RegQuota + 8'(4 * p), ResetQuota);
    settle_credits();
  endtask

  task automatic models_r2();
    int held[Ports];
    string symptom[Ports];
    cfg_write(RegTimeout, 100);
    r2_port(1, held[1], symptom[1]);
    r2_port(2, held[2], symptom[2]);
    cfg_write(RegTimeout, 2048);
    if (symptom[1] != "" && symptom[2] != "")
      fail({"R-2: ", symptom[1], "; ", symptom[2]});
    else if (symptom[1] != "" || symptom[2] != "")
      fail({"R-2: ", symptom[1], symptom[2]});
    note($sformatf("models: R-2 ports 1 and 2, ACK during a held 12-cell replay, no credit back while cells wait in the store (eop %0d and %0d cycles after the ACK)",
                   held[1], held[2]));
  endtask

  function automatic string join_text(string parts[$], string separator);
    string text = "";
    foreach (parts[i])
      text = i == 0 ? parts[i] : {text, separator, parts[i]};
    return text;
  endfunction

  // "port 2", "ports 0 and 3", "ports 0, 1, 2 and 3"
  function automatic string port_names(bit [3:0] mask);
    string text = "";
    int count = 0;
    int seen = 0;
    for (int p = 0; p < Ports; p++)
      count += mask[p];
    for (int p = 0; p < Ports; p++)
      if (mask[p]) begin
        seen++;
        if (seen == 1)
          text = $sformatf("%0d", p);
        else if (seen == count)
          text = $sformatf("%s and %0d", text, p);
        else
          text = $sformatf("%s, %0d", text, p);
      end
    if (count == 1)
      return {"port ", text};
    return {"ports ", text};
  endfunction

  // one figure of every port, as a/b/c/d
  function automatic string per_port(longint values[Ports]);
    return $sformatf("%0d/%0d/%0d/%0d", values[0], values[1], values[2], values[3]);
  endfunction

  // The PHY takes the first two beats of t and then holds tx_ready low, so
  // that the third beat stays on the pins.
  task automatic stall_after_two_beats(int p, Tlp t);
    int waited = 0;
    while (!(phy[p].in_tlp && phy[p].cur == t && phy[p].beat_index >= 2)) begin
      @(posedge pclk[p]);
      waited++;
      if (waited > 600) begin
        fail($sformatf("stall_reset: port %0d never took two beats of its 32-cell TLP", p));
        return;
      end
    end
    phy[p].ready_mode = ReadyLow;
    port_wait(p, 4);
    if (!tx_valid[p] || tx_sop[p] || phy[p].beat_index != 2)
      fail($sformatf("stall_reset: port %0d: third beat not held on the pins (tx_valid %0d, %0d beats taken)",
                     p, tx_valid[p], phy[p].beat_index));
  endtask

  // Core reset while every PHY holds the third beat of a 32-cell TLP with
  // tx_ready low. The nullify beat waits, so each port must stay down until
  // tx_ready returns. One-cell TLPs sent meanwhile leave the port out of
  // their masks, are not stored and give their credits back at once, and
  // the link comes back with nothing queued.
  task automatic run_stall_reset();
    Tlp first[Ports];
    Tlp late[Ports][3];
    Tlp marker[Ports];
    bit [31:0] status[Ports];
    bit [31:0] free_before;
    bit [31:0] free_after;
    longint cells[Ports];
    longint tlp_credits[Ports];
    longint late_sent[Ports];
    longint marker_seq[Ports];
    int downs[Ports];
    bit [3:0] down_clear = 0;
    string symptoms[$];
    bit credits_short = 0;
    bit queued = 0;
    int waited = 0;
    watchdog_cycles = 5000;
    power_on();

    // third beat held on every port
    for (int p = 0; p < Ports; p++)
      first[p] = xbar.send(4'b0001 << p, 512);
    fork
      stall_after_two_beats(0, first[0]);
      stall_after_two_beats(1, first[1]);
      stall_after_two_beats(2, first[2]);
      stall_after_two_beats(3, first[3]);
    join

    // core reset, stop acknowledged at once
    #5.0;
    for (int p = 0; p < Ports; p++)
      downs[p] = phy[p].downs;
    xbar.keep_sending = 0;
    core_reset_pulse(5);

    // The model takes the core reset as over when xbar_stop_req falls, but
    // these ports stay down until their dl_reset has risen and fallen, so
    // it must let the TLPs of that window be dropped.
    for (int p = 0; p < Ports; p++)
      phy[p].m.resetting = 1;
    while (xbar.stopping) begin
      core_wait(1);
      waited++;
      if (waited > 200) begin
        fail("stall_reset: xbar_stop_req still high 200 cycles after the core reset");
        return;
      end
    end
    #50.0;

    // one-cell TLPs while the nullify beats wait
    for (int p = 0; p < Ports; p++) begin
      log_start(p);
      cfg_read(RegStatus + 8'(4 * p), status[p]);
    end
    cfg_read(RegFree, free_before);
    for (int p = 0; p < Ports; p++)
      for (int i = 0; i < 3; i++)
        late[p][i] = xbar.send(4'b0001 << p, 16);
    wait_sent();
    core_wait(20);
    for (int p = 0; p < Ports; p++) begin
      cells[p] = xbar.cell_credit[p];
      tlp_credits[p] = xbar.tlp_credit[p];
      if (cells[p] != quota[p] || tlp_credits[p] != TlpCredits)
        credits_short = 1;
      down_clear[p] = !status[p][24];
    end
    cfg_read(RegFree, free_after);
    #100.0;

    // PHY ready again, nullify beat taken, link down and up
    for (int p = 0; p < Ports; p++)
      phy[p].ready_mode = ReadyAlways;
    waited = 0;
    forever begin
      bit done = 1;
      for (int p = 0; p < Ports; p++)
        done &= phy[p].downs == downs[p] + 1 && phy[p].m.up;
      if (done)
        break;
      core_wait(1);
      waited++;
      if (waited > 800) begin
        fail($sformatf("stall_reset: links not back 800 cycles after tx_ready rose: dl_reset rose %0d/%0d/%0d/%0d times, up %0d%0d%0d%0d",
                       phy[0].downs - downs[0], phy[1].downs - downs[1], phy[2].downs - downs[2], phy[3].downs - downs[3],
                       phy[0].m.up, phy[1].m.up, phy[2].m.up, phy[3].m.up));
        return;
      end
    end

    // next TLP of each port
    for (int p = 0; p < Ports; p++)
      marker[p] = xbar.send(4'b0001 << p, 16);
    for (int p = 0; p < Ports; p++)
      wait_delivered(marker[p], p);
    for (int p = 0; p < Ports; p++) begin
      int index = log_find(p, marker[p], 0);
      late_sent[p] = 0;
      foreach (phy[p].log[i])
        foreach (late[p][k])
          if (phy[p].log[i].t == late[p][k])
            late_sent[p]++;
      marker_seq[p] = index >= 0 ? phy[p].log[index].seq : -1;
      if (late_sent[p] != 0 || marker_seq[p] != 0)
        queued = 1;
    end

    if (down_clear != 0)
      symptoms.push_back($sformatf("PORT_STATUS bit 24 clear on %s while the nullify beat waited", port_names(down_clear)));
    if (free_after != free_before)
      symptoms.push_back($sformatf("FREE_CELLS went from %0d to %0d with the 12 one-cell TLPs", free_before[9:0], free_after[9:0]));
    if (credits_short)
      symptoms.push_back($sformatf("crossbar held %s cell and %s TLP credits with tx_ready low, expected %0d and %0d",
                                   per_port(cells), per_port(tlp_credits), ResetQuota, TlpCredits));
    if (queued)
      symptoms.push_back($sformatf("%s of the one-cell TLPs sent after the link came back, the next TLP as seq %s",
                                   per_port(late_sent), per_port(marker_seq)));
    if (symptoms.size() > 0) begin
      fail({"stall_reset: ", join_text(symptoms, "; ")});
      return;
    end
    note($sformatf("stall_reset: ports 0-3 down while the nullify beat waited, 12 one-cell TLPs dropped with %0d cells free and credits back, next TLP seq 0",
                   free_after[9:0]));
  endtask

  // resend of t after the enable returns, then its ACK
  task automatic ack_after_resend(int p, Tlp t);
    int index;
    wait_logged(p, t, 1, 400, "replay_timer: no resend once the port was enabled again");
    index = log_find(p, t, 0);
    if (index >= 0)
      send_dllp(p, 0, phy[p].log[index].seq, 0);
  endtask

  // Copies of a stalled replay leave as soon as tx_ready returns, and the
  // ACK goes out once the pins are idle, well inside the 100-cycle timeout.
  task automatic ack_after_drain(int p, Tlp t);
    int idle = 0;
    int waited = 0;
    int index = log_find(p, t, 0);
    while (idle < 8) begin
      @(posedge pclk[p]);
      idle = tx_valid[p] || phy[p].in_tlp ? 0 : idle + 1;
      waited++;
      if (waited > 400) begin
        fail($sformatf("replay_timer: port %0d still sending 400 cycles after tx_ready rose", p));
        return;
      end
    end
    if (index >= 0)
      send_dllp(p, 0, phy[p].log[index].seq, 0);
  endtask

  // One TLP with no DLLP and a ready PHY, until it has gone out four times.
  // Each port starts 25 core cycles after the one before, so that the
  // replay reads of the four ports never meet at the bank arbiter.
  task automatic timer_spacing(int p, output realtime gap[3]);
    Tlp t;
    int waited = 0;
    core_wait(25 * p);
    log_start(p);
    t = xbar.send(4'b0001 << p, 16);
    while (!(phy[p].log.size() >= 4 && phy[p].log[3].ended)) begin
      core_wait(1);
      waited++;
      if (waited > 4 * replay_timeout + 400) begin
        fail($sformatf("replay_timer: port %0d sent its TLP %0d times in %0d cycles with no DLLP", p, phy[p].log.size(), waited));
        return;
      end
    end
    send_dllp(p, 0, phy[p].log[0].seq, 0);
    foreach (gap[k]) begin
      if (phy[p].log[k + 1].t != t || !phy[p].log[k + 1].replay)
        fail($sformatf("replay_timer: port %0d: transmission %0d is not a replay of its TLP", p, k + 1));
      gap[k] = phy[p].log[k + 1].sop_time - phy[p].log[k].sop_time;
    end
  endtask

  // Replay timer at REPLAY_TIMEOUT 100 with no DLLP. A timeout starts a
  // replay and stops the timer, which runs again only from the eop of the
  // first TLP that the replay sends. So (a) a disabled port counts one
  // replay however long it waits, (b) a stalled PHY counts one replay for
  // each copy that still fits in the FIFO and then none, and (c) with a
  // ready PHY the replays are spaced as the first one is from the original.
  task automatic run_replay_timer();
    Tlp t[Ports];
    bit [31:0] count_start[Ports];
    bit [31:0] count_middle[Ports];
    bit [31:0] count_end[Ports];
    int stall_log[Ports];
    longint replays[Ports];
    longint rollovers[Ports];
    longint retrains[Ports];
    longint started[Ports];
    longint late_replays[Ports];
    longint copies[Ports];
    realtime gap[Ports][3];
    string gaps = "";
    string symptoms[$];
    bit wrong = 0;
    watchdog_cycles = 16000;
    power_on();
    cfg_write(RegTimeout, 100);
    for (int p = 0; p < Ports; p++) begin
      phy[p].auto_ack = 0;
      phy[p].m.allow_timeout = 1;
      phy[p].allow_retrain = 1;
      log_start(p);
    end

    // (a) transmit off with one TLP unacknowledged
    for (int p = 0; p < Ports; p++)
      cfg_read(RegCount + 8'(4 * p), count_start[p]);
    for (int p = 0; p < Ports; p++)
      t[p] = xbar.send(4'b0001 << p, 16);
    for (int p = 0; p < Ports; p++)
      wait_delivered(t[p], p);
    cfg_write(RegControl, control & ~32'h0000000F);
    for (int p = 0; p < Ports; p++) begin
      retrains[p] = phy[p].retrains;
      started[p] = phy[p].tlps;
    end
    #5000.0;
    for (int p = 0; p < Ports; p++) begin
      cfg_read(RegCount + 8'(4 * p), count_end[p]);
      replays[p] = count_end[p][15:0] - count_start[p][15:0];
      rollovers[p] = count_end[p][23:16] - count_start[p][23:16];
      retrains[p] = phy[p].retrains - retrains[p];
      started[p] = phy[p].tlps - started[p] + phy[p].in_tlp;
      if (replays[p] != 1 || rollovers[p] != 0 || retrains[p] != 0 || started[p] != 0)
        wrong = 1;
    end
    if (wrong)
      symptoms.push_back($sformatf("(a) transmit off for 5 us with one TLP unacknowledged: %s replays, %s rollovers, %s retrain pulses and %s TLPs started on ports 0-3, expected 1, 0, 0 and 0",
                                   per_port(replays), per_port(rollovers), per_port(retrains), per_port(started)));
    else
      note("replay_timer: (a) ports 0-3 with transmit off counted one replay each in 5 us, no rollover, no TLP started");

    // (b) PHY stalled after the TLP
    cfg_write(RegControl, 32'h0000010F);
    fork
      ack_after_resend(0, t[0]);
      ack_after_resend(1, t[1]);
      ack_after_resend(2, t[2]);
      ack_after_resend(3, t[3]);
    join
    core_wait(40);
    for (int p = 0; p < Ports; p++) begin
      cfg_read(RegCount + 8'(4 * p), count_start[p]);
      retrains[p] = phy[p].retrains;
    end
    for (int p = 0; p < Ports; p++)
      t[p] = xbar.send(4'b0001 << p, 16);
    for (int p = 0; p < Ports; p++) begin
      wait_delivered(t[p], p);
      phy[p].ready_mode = ReadyLow;
      stall_log[p] = phy[p].log.size();
    end
    #2500.0;
    for (int p = 0; p < Ports; p++)
      cfg_read(RegCount + 8'(4 * p), count_middle[p]);
    #2500.0;
    for (int p = 0; p < Ports; p++)
      cfg_read(RegCount + 8'(4 * p), count_end[p]);
    for (int p = 0; p < Ports; p++)
      phy[p].ready_mode = ReadyAlways;
    fork
      ack_after_drain(0, t[0]);
      ack_after_drain(1, t[1]);
      ack_after_drain(2, t[2]);
      ack_after_drain(3, t[3]);
    join
    wrong = 0;
    for (int p = 0; p < Ports; p++) begin
      replays[p] = count_end[p][15:0] - count_start[p][15:0];
      late_replays[p] = count_end[p][15:0] - count_middle[p][15:0];
      rollovers[p] = count_end[p][23:16] - count_start[p][23:16];
      retrains[p] = phy[p].retrains - retrains[p];
      copies[p] = 0;
      for (int i = stall_log[p]; i < phy[p].log.size(); i++)
        copies[p] += phy[p].log[i].t == t[p] && phy[p].log[i].replay;
      if (late_replays[p] != 0 || copies[p] != replays[p] || retrains[p] != rollovers[p])
        wrong = 1;
    end
    if (wrong)
      symptoms.push_back($sformatf("(b) tx_ready low for 5 us after one TLP: %s replays (%s in the second half), %s copies sent once tx_ready rose, %s rollovers and %s retrain pulses on ports 0-3",
                                   per_port(replays), per_port(late_replays), per_port(copies), per_port(rollovers), per_port(retrains)));
    else
      note($sformatf("replay_timer: (b) ports 0-3 with tx_ready low for 5 us counted %s replays, none in the second half, one for each copy sent, %s rollovers",
                     per_port(replays), per_port(rollovers)));

    // (c) PHY ready, replays one after another
    core_wait(40);
    for (int p = 0; p < Ports; p++)
      phy[p].allow_retrain = 0;
    fork
      timer_spacing(0, gap[0]);
      timer_spacing(1, gap[1]);
      timer_spacing(2, gap[2]);
      timer_spacing(3, gap[3]);
    join
    // Every sop waits for a pclk edge behind the FIFO crossing, so one gap
    // moves by up to a port cycle and two gaps differ by up to two (2.14
    // core cycles at the slowest pclk). Hence 2.5 core cycles.
    wrong = 0;
    for (int p = 0; p < Ports; p++) begin
      string text = $sformatf("%0.1f/%0.1f/%0.1f", gap[p][0] / core_period, gap[p][1] / core_period, gap[p][2] / core_period);
      gaps = p == 0 ? text : {gaps, ", ", text};
      for (int k = 1; k < 3; k++)
        if (gap[p][k] - gap[p][0] > 2.5 * core_period || gap[p][0] - gap[p][k] > 2.5 * core_period)
          wrong = 1;
    end
    if (wrong)
      symptoms.push_back({"(c) sop to sop of the original and three timer replays ", gaps,
                          " core cycles on ports 0-3, expected equal within 2.5 cycles"});
    else
      note({"replay_timer: (c) sop to sop of the original and three timer replays ", gaps, " core cycles on ports 0-3"});

    core_wait(40);
    cfg_write(RegTimeout, 2048);
    for (int p = 0; p < Ports; p++) begin
      phy[p].m.allow_timeout = 0;
      phy[p].log_on = 0;
    end
    if (symptoms.size() > 0)
      fail({"replay_timer: ", join_text(symptoms, "; ")});
  endtask

  // Read of PORT_COUNT_N. The register is sampled between the packet's
  // acceptance (from) and the moment the bench sees the completion (to).
  task automatic count_window(int p, output bit [31:0] value, output realtime from, output realtime to);
    ConfigRequest request = new(0, RegCount + 8'(4 * p), 0);
    int waited = 0;
    xbar.cfg_queue.push_back(request);
    while (!request.done && !request.aborted) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("replay_timeout_tlp: read of PORT_COUNT_%0d never completed", p));
        return;
      end
    end
    #(Skew);
    to = $realtime;
    from = xbar.edge_time - (xbar.cycle - request.accept_cycle) * core_period;
    value = request.rdata;
  endtask

  // Port p is disabled once the first beat of the 1024-DW TLP b is on the
  // pins, well before the timeout. The replay that the timeout starts can
  // send nothing, so the timer must stay stopped and count no more starts.
  task automatic timeout_tlp_disabled(int p, output longint starts, output longint replay_num, output longint rollovers,
                                      output longint retrains, output longint late, output realtime landed);
    Tlp a;
    Tlp b;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] status;
    int index;
    int waited = 0;
    wait_port_idle(p);
    cfg_read(RegCount + 8'(4 * p), count_before);
    retrains = phy[p].retrains;
    log_start(p);
    a = xbar.send(4'b0001 << p, 16);
    b = xbar.send(4'b0001 << p, 1024);
    while (!(phy[p].in_tlp && phy[p].cur == b)) begin
      @(posedge pclk[p]);
      waited++;
      if (waited > 400) begin
        fail($sformatf("replay_timeout_tlp: port %0d never started its 1024-DW TLP", p));
        return;
      end
    end

    // port off, timer left on
    cfg_write(RegControl, 32'h0000010F & ~(32'h1 << p));
    landed = $realtime - a.accept_time;
    if (landed >= replay_timeout * core_period) begin
      fail($sformatf("replay_timeout_tlp: port %0d: CONTROL write completed %0.1f ns after the 16-DW TLP was accepted, not before the timeout (%0.1f ns)",
                     p, landed, replay_timeout * core_period));
      return;
    end
    #5000.0;

    cfg_read(RegCount + 8'(4 * p), count_after);
    cfg_read(RegStatus + 8'(4 * p), status);
    starts = count_after[15:0] - count_before[15:0];
    rollovers = count_after[23:16] - count_before[23:16];
    replay_num = status[17:16];
    retrains = phy[p].retrains - retrains;
    index = log_find(p, b, 0);
    if (index < 0 || !phy[p].log[index].ended) begin
      fail($sformatf("replay_timeout_tlp: port %0d: the 1024-DW TLP did not finish in 5 us after the port was disabled", p));
      return;
    end
    late = phy[p].log.size() - index - 1 + phy[p].in_tlp;

    // port on again, then an ACK of both once the replay has begun
    cfg_write(RegControl, 32'h0000010F);
    wait_logged(p, a, 1, 600, "replay_timeout_tlp: no replay once the port was enabled again");
    send_dllp(p, 0, phy[p].log[index].seq, 0);
    wait_port_idle(p);
  endtask

  // The same pair with the port enabled. The replay's first TLP is a, and
  // it may start only after b has ended. The timer runs again from a, so
  // the second start comes a full timeout after the first one and no later
  // than a timeout after a's replay reached the pins. Back-to-back reads
  // of PORT_COUNT_N place both starts to within about 9 core cycles.
  task automatic timeout_tlp_enabled(int p, output string symptom, output realtime after_eop,
                                     output realtime second_from, output realtime second_to);
    Tlp a;
    Tlp b;
    bit [31:0] count_before;
    bit [31:0] value;
    bit [31:0] status;
    realtime from;
    realtime to;
    realtime last_from = 0;
    realtime start_from[2] = '{0, 0};
    realtime start_to[2] = '{0, 0};
    realtime timeout = replay_timeout * core_period;
    realtime resend_sop;
    string problems[$];
    int seen = 0;
    int index;
    int resend;
    int reads = 0;
    symptom = "";
    after_eop = 0;
    second_from = 0;
    second_to = 0;
    wait_port_idle(p);
    cfg_read(RegCount + 8'(4 * p), count_before);
    log_start(p);
    a = xbar.send(4'b0001 << p, 16);
    b = xbar.send(4'b0001 << p, 1024);
    while (b.accept_cycle == 0)
      core_wait(1);

    // replay starts, read back to back
    while (seen < 2) begin
      int counted;
      count_window(p, value, from, to);
      counted = 16'(value[15:0] - count_before[15:0]);
      while (seen < counted && seen < 2) begin
        start_from[seen] = last_from;
        start_to[seen] = to;
        seen++;
      end
      last_from = from;
      reads++;
      if (reads > 200) begin
        fail($sformatf("replay_timeout_tlp: port %0d: %0d replay starts in %0d reads of PORT_COUNT_%0d, expected 2",
                       p, seen, reads, p));
        return;
      end
    end
    cfg_read(RegStatus + 8'(4 * p), status);
    index = log_find(p, b, 0);
    if (index >= 0)
      send_dllp(p, 0, phy[p].log[index].seq, 0);
    wait_port_idle(p);

    resend = log_find(p, a, 1);
    if (log_find(p, a, 0) != 0 || index != 1 || resend != 2) begin
      symptom = $sformatf("port %0d: the replay of the 16-DW TLP is transmission %0d, expected the third, after both originals", p, resend);
      return;
    end
    resend_sop = phy[p].log[resend].sop_time;
    after_eop = resend_sop - phy[p].log[1].eop_time;
    second_from = start_from[1] - resend_sop;
    second_to = start_to[1] - resend_sop;
    if (after_eop <= 0)
      problems.push_back($sformatf("replay sop %0.1f ns from the eop of the 1024-DW TLP, expected after it", after_eop));
    if (start_to[0] < a.accept_time + timeout)
      problems.push_back($sformatf("first start within %0.1f ns of the 16-DW TLP's acceptance, less than the timeout", start_to[0] - a.accept_time));
    if (start_to[1] < start_from[0] + timeout)
      problems.push_back($sformatf("second start within %0.1f ns of the first, less than the timeout", start_to[1] - start_from[0]));
    if (start_from[1] > resend_sop + timeout)
      problems.push_back($sformatf("second start at least %0.1f ns after the replay sop, more than the timeout", second_from));
    if (status[17:16] != 2)
      problems.push_back($sformatf("REPLAY_NUM %0d after the second start", status[17:16]));
    if (problems.size() > 0)
      symptom = $sformatf("port %0d: %s", p, join_text(problems, ", "));
  endtask

  // Replay timer at REPLAY_TIMEOUT 100 against a TLP that is still going
  // out at the timeout, on one port after another. No DLLP is sent until
  // the figures are in.
  task automatic run_replay_timeout_tlp();
    longint starts[Ports];
    longint replay_num[Ports];
    longint rollovers[Ports];
    longint retrains[Ports];
    longint late[Ports];
    realtime landed[Ports];
    realtime after_eop[Ports];
    realtime second_from[Ports];
    realtime second_to[Ports];
    string symptom[Ports];
    string symptoms[$];
    string enabled = "";
    bit wrong = 0;
    watchdog_cycles = core_cycles + 34000;
    power_on();
    cfg_write(RegTimeout, 100);
    for (int p = 0; p < Ports; p++) begin
      phy[p].auto_ack = 0;
      phy[p].m.allow_timeout = 1;
      phy[p].allow_retrain = 1;
    end

    for (int p = 0; p < Ports; p++) begin
      timeout_tlp_disabled(p, starts[p], replay_num[p], rollovers[p], retrains[p], late[p], landed[p]);
      timeout_tlp_enabled(p, symptom[p], after_eop[p], second_from[p], second_to[p]);
    end

    // port disabled
    for (int p = 0; p < Ports; p++)
      if (starts[p] != 1 || replay_num[p] != 1 || rollovers[p] != 0 || retrains[p] != 0 || late[p] != 0)
        wrong = 1;
    if (wrong)
      symptoms.push_back($sformatf("port disabled at the first beat of the 1024-DW TLP: %s replay starts, REPLAY_NUM %s, %s rollovers, %s retrain pulses and %s TLPs started after it on ports 0-3 in 5 us, expected 1, 1, 0, 0 and 0",
                                   per_port(starts), per_port(replay_num), per_port(rollovers), per_port(retrains), per_port(late)));
    else
      note($sformatf("replay_timeout_tlp: ports 0-3 disabled at the first beat of the 1024-DW TLP (CONTROL written %0.1f/%0.1f/%0.1f/%0.1f ns after the 16-DW TLP) counted one replay start each in 5 us, REPLAY_NUM 1, no TLP started",
                     landed[0], landed[1], landed[2], landed[3]));

    // port enabled
    wrong = 0;
    for (int p = 0; p < Ports; p++) begin
      string text = $sformatf("%0.1f to %0.1f", second_from[p], second_to[p]);
      enabled = p == 0 ? text : {enabled, ", ", text};
      if (symptom[p] != "") begin
        symptoms.push_back({"port enabled, ", symptom[p]});
        wrong = 1;
      end
    end
    if (!wrong)
      note($sformatf("replay_timeout_tlp: ports 0-3 enabled: replay of the 16-DW TLP %0.1f/%0.1f/%0.1f/%0.1f ns after the eop of the 1024-DW TLP, second start %s ns after its sop (timeout %0.1f ns)",
                     after_eop[0], after_eop[1], after_eop[2], after_eop[3], enabled, replay_timeout * core_period));

    cfg_write(RegTimeout, 2048);
    for (int p = 0; p < Ports; p++) begin
      phy[p].auto_ack = 1;
      phy[p].m.allow_timeout = 0;
      phy[p].allow_retrain = 0;
      phy[p].log_on = 0;
    end
    if (symptoms.size() > 0)
      fail({"replay_timeout_tlp: ", join_text(symptoms, "; ")});
  endtask
