// Self-checking top-level testbench of baikal_rpb
`timescale 1ns/1ps

`include "rpb_tb_pkg.svh"

module baikal_rpb_tb;

  import rpb_model::*;
  import rpb_tb::*;

  localparam realtime Skew = 0.05;

  // Clocks
  realtime core_period = 0.941;
  realtime pclk_period[Ports] = '{1.000, 0.996, 1.004, 1.007};
  realtime pclk_offset[Ports] = '{0.13, 0.37, 0.59, 0.81};

  logic core_clk = 0;
  logic pclk[Ports] = '{0, 0, 0, 0};
  logic core_rst_n = 0;
  logic pclk_rst_n[Ports] = '{0, 0, 0, 0};

  initial begin
    realtime high;
    forever begin
      high = $floor(core_period * 500.0) / 1000.0;
      #(core_period - high) core_clk = 1;
      #(high) core_clk = 0;
    end
  end

  for (genvar p = 0; p < Ports; p++) begin : g_pclk
    initial begin
      realtime high;
      #(pclk_offset[p]);
      forever begin
        high = $floor(pclk_period[p] * 500.0) / 1000.0;
        pclk[p] = 1;
        #(high) pclk[p] = 0;
        #(pclk_period[p] - high);
      end
    end
  end

  // Block pins
  logic xbar_valid = 0;
  logic xbar_sop = 0;
  logic [3:0] xbar_mask = 0;
  logic [10:0] xbar_len_dw = 0;
  logic [511:0] xbar_data = 0;
  logic xbar_stop_req;
  logic xbar_stop_ack = 0;
  logic xbar_cpl_valid;
  logic xbar_cpl_error;
  logic [31:0] xbar_cpl_data;
  logic xbar_credit_valid;
  logic xbar_credit_init;
  logic [1:0] xbar_credit_kind;
  logic [1:0] xbar_credit_port;
  logic [8:0] xbar_credit_count;
  logic xbar_reclaim_valid = 0;
  logic [1:0] xbar_reclaim_port = 0;
  logic [8:0] xbar_reclaim_count = 0;

  logic tx_valid[Ports];
  logic tx_ready[Ports] = '{0, 0, 0, 0};
  logic [127:0] tx_data[Ports];
  logic tx_sop[Ports];
  logic tx_eop[Ports];
  logic [1:0] tx_dw[Ports];
  logic [11:0] tx_seq[Ports];
  logic [10:0] tx_len[Ports];
  logic tx_replay[Ports];
  logic [31:0] tx_lcrc[Ports];
  logic tx_nullify[Ports];
  logic dl_reset[Ports];
  logic retrain[Ports];
  logic dllp_valid[Ports] = '{0, 0, 0, 0};
  logic dllp_ready[Ports];
  logic dllp_nak[Ports] = '{0, 0, 0, 0};
  logic [11:0] dllp_seq[Ports] = '{0, 0, 0, 0};

  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  baikal_rpb dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .pclk0              (pclk[0]),
    .pclk1              (pclk[1]),
    .pclk2              (pclk[2]),
    .pclk3              (pclk[3]),
    .pclk0_rst_n        (pclk_rst_n[0]),
    .pclk1_rst_n        (pclk_rst_n[1]),
    .pclk2_rst_n        (pclk_rst_n[2]),
    .pclk3_rst_n        (pclk_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .xbar_valid         (xbar_valid),
    .xbar_sop           (xbar_sop),
    .xbar_mask          (xbar_mask),
    .xbar_len_dw        (xbar_len_dw),
    .xbar_data          (xbar_data),
    .xbar_stop_req      (xbar_stop_req),
    .xbar_stop_ack      (xbar_stop_ack),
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
    .port0_tx_valid     (tx_valid[0]),
    .port0_tx_ready     (tx_ready[0]),
    .port0_tx_data      (tx_data[0]),
    .port0_tx_sop       (tx_sop[0]),
    .port0_tx_eop       (tx_eop[0]),
    .port0_tx_dw        (tx_dw[0]),
    .port0_tx_seq       (tx_seq[0]),
    .port0_tx_len       (tx_len[0]),
    .port0_tx_replay    (tx_replay[0]),
    .port0_tx_lcrc      (tx_lcrc[0]),
    .port0_tx_nullify   (tx_nullify[0]),
    .port0_dl_reset     (dl_reset[0]),
    .port0_retrain      (retrain[0]),
    .port0_dllp_valid   (dllp_valid[0]),
    .port0_dllp_ready   (dllp_ready[0]),
    .port0_dllp_nak     (dllp_nak[0]),
    .port0_dllp_seq     (dllp_seq[0]),
    .port1_tx_valid     (tx_valid[1]),
    .port1_tx_ready     (tx_ready[1]),
    .port1_tx_data      (tx_data[1]),
    .port1_tx_sop       (tx_sop[1]),
    .port1_tx_eop       (tx_eop[1]),
    .port1_tx_dw        (tx_dw[1]),
    .port1_tx_seq       (tx_seq[1]),
    .port1_tx_len       (tx_len[1]),
    .port1_tx_replay    (tx_replay[1]),
    .port1_tx_lcrc      (tx_lcrc[1]),
    .port1_tx_nullify   (tx_nullify[1]),
    .port1_dl_reset     (dl_reset[1]),
    .port1_retrain      (retrain[1]),
    .port1_dllp_valid   (dllp_valid[1]),
    .port1_dllp_ready   (dllp_ready[1]),
    .port1_dllp_nak     (dllp_nak[1]),
    .port1_dllp_seq     (dllp_seq[1]),
    .port2_tx_valid     (tx_valid[2]),
    .port2_tx_ready     (tx_ready[2]),
    .port2_tx_data      (tx_data[2]),
    .port2_tx_sop       (tx_sop[2]),
    .port2_tx_eop       (tx_eop[2]),
    .port2_tx_dw        (tx_dw[2]),
    .port2_tx_seq       (tx_seq[2]),
    .port2_tx_len       (tx_len[2]),
    .port2_tx_replay    (tx_replay[2]),
    .port2_tx_lcrc      (tx_lcrc[2]),
    .port2_tx_nullify   (tx_nullify[2]),
    .port2_dl_reset     (dl_reset[2]),
    .port2_retrain      (retrain[2]),
    .port2_dllp_valid   (dllp_valid[2]),
    .port2_dllp_ready   (dllp_ready[2]),
    .port2_dllp_nak     (dllp_nak[2]),
    .port2_dllp_seq     (dllp_seq[2]),
    .port3_tx_valid     (tx_valid[3]),
    .port3_tx_ready     (tx_ready[3]),
    .port3_tx_data      (tx_data[3]),
    .port3_tx_sop       (tx_sop[3]),
    .port3_tx_eop       (tx_eop[3]),
    .port3_tx_dw        (tx_dw[3]),
    .port3_tx_seq       (tx_seq[3]),
    .port3_tx_len       (tx_len[3]),
    .port3_tx_replay    (tx_replay[3]),
    .port3_tx_lcrc      (tx_lcrc[3]),
    .port3_tx_nullify   (tx_nullify[3]),
    .port3_dl_reset     (dl_reset[3]),
    .port3_retrain      (retrain[3]),
    .port3_dllp_valid   (dllp_valid[3]),
    .port3_dllp_ready   (dllp_ready[3]),
    .port3_dllp_nak     (dllp_nak[3]),
    .port3_dllp_seq     (dllp_seq[3])
  );

  CrossbarDriver xbar;
  PhyModel phy[Ports];
  longint core_cycles = 0;
  longint watchdog_cycles = 30000;
  string test = "workload";

  // Register shadow
  int quota[Ports] = '{ResetQuota, ResetQuota, ResetQuota, ResetQuota};
  bit [31:0] control = 32'h0000010F;
  int replay_timeout = 2048;

  // Crossbar side: inputs are driven and outputs sampled just after each
  // core edge, so that the bench never races the block's own registers.
  always @(posedge core_clk) begin
    #(Skew);
    core_cycles++;
    if (xbar != null) begin
      xbar.i_stop_req = xbar_stop_req;
      xbar.i_credit_valid = xbar_credit_valid;
      xbar.i_credit_init = xbar_credit_init;
      xbar.i_credit_kind = xbar_credit_kind;
      xbar.i_credit_port = xbar_credit_port;
      xbar.i_credit_count = xbar_credit_count;
      xbar.i_cpl_valid = xbar_cpl_valid;
      xbar.i_cpl_error = xbar_cpl_error;
      xbar.i_cpl_data = xbar_cpl_data;
      xbar.edge_time = $realtime - Skew;
      xbar.step();
      xbar_valid = xbar.o_valid;
      xbar_sop = xbar.o_sop;
      xbar_mask = xbar.o_mask;
      xbar_len_dw = xbar.o_len;
      xbar_data = xbar.o_data;
      xbar_stop_ack = xbar.o_stop_ack;
      xbar_reclaim_valid = xbar.o_reclaim_valid;
      xbar_reclaim_port = xbar.o_reclaim_port;
      xbar_reclaim_count = xbar.o_reclaim_count;
    end
  end

  // PHY side of each port
  for (genvar p = 0; p < Ports; p++) begin : g_phy
    always @(posedge pclk[p]) begin
      #(Skew);
      if (phy[p] != null) begin
        phy[p].i_valid = tx_valid[p];
        phy[p].i_data = tx_data[p];
        phy[p].i_sop = tx_sop[p];
        phy[p].i_eop = tx_eop[p];
        phy[p].i_dw = tx_dw[p];
        phy[p].i_seq = tx_seq[p];
        phy[p].i_len = tx_len[p];
        phy[p].i_replay = tx_replay[p];
        phy[p].i_lcrc = tx_lcrc[p];
        phy[p].i_nullify = tx_nullify[p];
        phy[p].i_dl_reset = dl_reset[p];
        phy[p].i_retrain = retrain[p];
        phy[p].i_dllp_ready = dllp_ready[p];
        phy[p].edge_time = $realtime - Skew;
        phy[p].step();
        tx_ready[p] = phy[p].o_ready;
        dllp_valid[p] = phy[p].o_dllp_valid;
        dllp_nak[p] = phy[p].o_dllp_nak;
        dllp_seq[p] = phy[p].o_dllp_seq;
      end
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (core_cycles > watchdog_cycles)
        fail($sformatf("watchdog: run %s still going after %0d core cycles", test, watchdog_cycles));
    end
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic port_wait(int p, int cycles);
    repeat (cycles) @(posedge pclk[p]);
  endtask

  // Configuration access
  task automatic cfg_access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit error, output bit [31:0] rdata);
    ConfigRequest request = new(write, addr, wdata);
    int waited = 0;
    xbar.cfg_queue.push_back(request);
    while (!request.done && !request.aborted) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("configuration packet for 0x%02h never completed", addr));
        break;
      end
    end
    if (request.aborted)
      fail($sformatf("configuration access to 0x%02h cut off by a reset", addr));
    error = request.error;
    rdata = request.rdata;
  endtask

  task automatic cfg_write(bit [7:0] addr, bit [31:0] data);
    bit error;
    bit [31:0] rdata;
    cfg_access(1, addr, data, error, rdata);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%02h refused", data, addr));
    if (addr == RegControl)
      control = data & 32'h0000010F;
    else if (addr == RegTimeout)
      replay_timeout = data[15:0];
    else if (addr >= RegQuota && addr < RegStatus)
      quota[(addr - RegQuota) / 4] = data[8:0];
  endtask

  task automatic cfg_refused(bit [7:0] addr, bit [31:0] data);
    bit error;
    bit [31:0] rdata;
    cfg_access(1, addr, data, error, rdata);
    if (!error)
      fail($sformatf("write of 0x%08h to 0x%02h was accepted, expected a refusal", data, addr));
  endtask

  task automatic cfg_read(bit [7:0] addr, output bit [31:0] data);
    bit error;
    cfg_access(0, addr, 0, error, data);
    if (error)
      fail($sformatf("read of 0x%02h refused", addr));
  endtask

  task automatic cfg_expect(bit [7:0] addr, bit [31:0] value, bit [31:0] mask = '1);
    bit [31:0] data;
    cfg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, value, mask));
  endtask

  function automatic int quota_sum();
    return quota[0] + quota[1] + quota[2] + quota[3];
  endfunction

  // Resets. Each is applied in the middle of a cycle of its own clock.
  task automatic core_reset_pulse(int cycles);
    int waited;
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    for (int p = 0; p < Ports; p++)
      phy[p].core_reset_fall();
    repeat (3) @(posedge core_clk);
    #(Skew);
    if (!xbar_stop_req)
      fail("xbar_stop_req not high three edges after core_rst_n fell");
    repeat (cycles - 3) @(posedge core_clk);
    #0.3;
    core_rst_n = 1;
    quota = '{ResetQuota, ResetQuota, ResetQuota, ResetQuota};
    control = 32'h0000010F;
    replay_timeout = 2048;
    repeat (2) @(posedge core_clk);
    for (int p = 0; p < Ports; p++)
      phy[p].core_in_reset = 0;
  endtask

  task automatic port_reset_pulse(int p, realtime length);
    @(posedge pclk[p]);
    #0.3;
    pclk_rst_n[p] = 0;
    phy[p].pin_reset_fall();
    #(length);
    pclk_rst_n[p] = 1;
    phy[p].pin_reset_rise();
  endtask

  task automatic wait_links_up(int limit);
    int waited = 0;
    while (!(phy[0].m.up && phy[1].m.up && phy[2].m.up && phy[3].m.up) || xbar.stopping) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("links not up %0d cycles after reset: up %0d%0d%0d%0d, stop_req %0d",
                       limit, phy[0].m.up, phy[1].m.up, phy[2].m.up, phy[3].m.up, xbar_stop_req));
        break;
      end
    end
  endtask

  task automatic power_on();
    // a run chained behind another finds the block up already
    if (core_rst_n)
      return;
    for (int p = 0; p < Ports; p++) begin
      phy[p].pin_reset = 1;
      phy[p].port_reset_active = 1;
      phy[p].pin_reset_edges = 3;
      phy[p].core_in_reset = 1;
    end
    core_wait(8);
    #(Skew);
    if (xbar_stop_req !== 1'b1)
      fail("xbar_stop_req not high during the power-on reset");
    xbar.armed = 1;
    for (int p = 0; p < Ports; p++)
      phy[p].armed = 1;
    for (int p = 0; p < Ports; p++) begin
      #(0.23 * (p + 1));
      pclk_rst_n[p] = 1;
      phy[p].pin_reset_rise();
    end
    core_wait(2);
    #0.4;
    core_rst_n = 1;
    core_wait(2);
    for (int p = 0; p < Ports; p++)
      phy[p].core_in_reset = 0;
    wait_links_up(400);
    note($sformatf("reset: links up and starting credits in after %0d core cycles", core_cycles));
  endtask

  // Stop the traffic, let every port drain and acknowledge, then hold the
  // store and the credits to their idle values through the pins.
  task automatic drain(int limit = 20000);
    int waited = 0;
    xbar.gen_on = 0;
    for (int p = 0; p < Ports; p++) begin
      phy[p].ready_mode = ReadyAlways;
      phy[p].auto_ack = 1;
      phy[p].nak_permille = 0;
    end
    forever begin
      bit done = !xbar.busy();
      for (int p = 0; p < Ports; p++)
        done &= phy[p].m.pending_must() == 0 && phy[p].m.acked_ext == phy[p].m.next_ext - 1 &&
                !phy[p].in_tlp && phy[p].directed.size() == 0 && phy[p].m.up;
      if (done)
        break;
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        string text = "";
        for (int p = 0; p < Ports; p++)
          text = {text, $sformatf(" port %0d: %0d TLPs still due, seq %0d of %0d acknowledged, up %0d;", p,
                                  phy[p].m.pending_must(), phy[p].m.seq_of(phy[p].m.acked_ext),
                                  phy[p].m.seq_of(phy[p].m.next_ext - 1), phy[p].m.up)};
        fail({"ports did not drain:", text});
        return;
      end
    end
  endtask

  task automatic settle_credits(int limit = 4000);
    int waited = 0;
    forever begin
      bit done = xbar.cfg_credit == 1 && !xbar.stopping;
      for (int p = 0; p < Ports; p++)
        done &= xbar.cell_credit[p] == quota[p] && xbar.tlp_credit[p] == TlpCredits && !xbar.reclaim_pending[p];
      if (done)
        break;
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        string text = "";
        for (int p = 0; p < Ports; p++)
          text = {text, $sformatf(" port %0d: %0d cell credits of quota %0d, %0d TLP credits;", p,
                                  xbar.cell_credit[p], quota[p], xbar.tlp_credit[p])};
        fail({"credits did not come back:", text, $sformatf(" configuration credit %0d", xbar.cfg_credit)});
        return;
      end
    end
  endtask

  task automatic check_store_idle();
    bit [31:0] data;
    cfg_read(RegFree, data);
    if (data[9:0] != StoreCells)
      fail($sformatf("FREE_CELLS reads %0d at the end of the run, expected 768", data[9:0]));
    for (int p = 0; p < Ports; p++) begin
      cfg_read(RegStatus + 8'(4 * p), data);
      if (data[8:0] != xbar.cell_credit[p])
        fail($sformatf("PORT_STATUS_%0d shows %0d credits issued, the crossbar holds %0d", p, data[8:0], xbar.cell_credit[p]));
      if (data[24])
        fail($sformatf("PORT_STATUS_%0d shows the port down at the end of the run", p));
    end
    if (xbar.cfg_credit != 1)
      fail("configuration credit not back after the final reads");
    note($sformatf("ledger: 768 cells free, %0d/%0d/%0d/%0d credits issued and held by the crossbar, 8 TLP credits per port",
             xbar.cell_credit[0], xbar.cell_credit[1], xbar.cell_credit[2], xbar.cell_credit[3]));
  endtask

  task automatic finish_run();
    drain();
    settle_credits();
    check_store_idle();
    for (int p = 0; p < Ports; p++)
      note($sformatf("port %0d: %0d TLPs, %0d beats, %0d retransmitted, %0d replay passes, %0d nullified",
               p, phy[p].tlps, phy[p].beats, phy[p].replays, phy[p].m.passes, phy[p].nullified));
    note($sformatf("crossbar: %0d TLPs, %0d cells, %0d reclaim requests, %0d core cycles", xbar.tlps_sent,
             xbar.cells_sent, xbar.reclaims, core_cycles));
    if (!failed) begin
      $display("FIGURE cycles %0d", core_cycles);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  `include "baikal_rpb_runs.svh"

  initial begin
    int seed = 1;
    int first = 0;
    string names[$];
    real period;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if (crc_text("123456789") != 32'hCBF43926)
      fail($sformatf("CRC self-test: \"123456789\" gives %08h, expected CBF43926", crc_text("123456789")));

    // "+test=a+b" runs b after a in one simulation, since the bench may
    // have no more than twelve runs. The seed comes from the first name,
    // so that a run keeps its stimulus when another is chained behind it.
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == "+") begin
        names.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
    for (int i = 0; i < names[0].len(); i++)
      seed = seed * 31 + names[0][i];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    init();
    xbar = new();
    for (int p = 0; p < Ports; p++)
      phy[p] = new(p);
    foreach (names[k]) begin
      if (k > 0) begin
        drain();
        settle_credits();
      end
      case (names[k])
        "workload": run_workload();
        "latency": run_latency();
        "rate272": run_rate272();
        "replay": run_replay();
        "quota": run_quota();
        "metadata": run_metadata();
        "core_reset": run_core_reset();
        "port_reset": run_port_reset();
        "banks": run_banks();
        "models": run_models();
        "stall_reset": run_stall_reset();
        "replay_timer": run_replay_timer();
        "replay_timeout_tlp": run_replay_timeout_tlp();
        default: fail($sformatf("unknown test %s", names[k]));
      endcase
    end
    finish_run();
  end

endmodule
