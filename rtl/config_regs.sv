// Registers, completions and the credit channel. A configuration packet is
// registered, checked and completed in three cycles. Credit returns are added
// up per kind and port and sent one message per cycle in round robin, and the
// issued cell credits of each port are held to its quota.
module config_regs
  import rpb_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  // configuration packet
  input  logic            cfg_valid,
  input  logic [7:0]      cfg_addr,
  input  logic            cfg_write,
  input  logic [15:0]     cfg_wdata,

  // completion pins
  output logic            xbar_cpl_valid,
  output logic            xbar_cpl_error,
  output logic [31:0]     xbar_cpl_data,

  // credit channel pins
  output logic            xbar_credit_valid,
  output logic            xbar_credit_init,
  output logic [1:0]      xbar_credit_kind,
  output logic [1:0]      xbar_credit_port,
  output logic [8:0]      xbar_credit_count,
  input  logic            xbar_reclaim_valid,
  input  logic [1:0]      xbar_reclaim_port,
  input  logic [8:0]      xbar_reclaim_count,
  output logic            xbar_stop_req,
  input  logic            xbar_stop_ack,

  // settings
  output logic [3:0]      tx_enable,
  output logic            timer_enable,
  output logic [15:0]     replay_timeout,

  // status
  input  logic [3:0]      port_down,
  input  logic [3:0][1:0] replay_num,
  input  logic [3:0]      replay_event,
  input  logic [3:0]      rollover_event,
  input  logic [3:0]      ignored_event,
  input  logic [9:0]      free_count,

  // credit returns
  input  logic [3:0]      walk_cell_credit,
  input  logic [3:0]      drop_cell_credit,
  input  logic [3:0]      ring_tlp_credit,
  input  logic [3:0]      drop_tlp_credit
);

  localparam logic [31:0] Id = 32'h5250_4201;
  localparam logic [8:0] QuotaReset = 9'd127;
  localparam logic [9:0] IssueLimit = 10'd511;

  // request register
  logic        req_valid;
  logic [7:0]  req_addr;
  logic        req_write;
  logic [15:0] req_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_addr <= cfg_addr;
    req_write <= cfg_write;
    req_data <= cfg_wdata;
  end

  // registers
  logic [3:0][8:0]  quota;
  logic [3:0][8:0]  issued;
  logic [3:0][15:0] replay_total;
  logic [3:0][7:0]  rollover_total;
  logic [3:0][7:0]  ignored_total;

  // decode
  logic [1:0]  req_port;
  logic        known;
  logic        writable;
  logic [31:0] read_value;

  assign req_port = req_addr[3:2];

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    read_value = 32'd0;
    case (req_addr[7:4])
      4'h0: begin
        case (req_addr[3:2])
          2'd0: read_value = Id;
          2'd1: begin
            writable = 1'b1;
            read_value = {23'd0, timer_enable, 4'd0, tx_enable};
          end
          2'd2: begin
            writable = 1'b1;
            read_value = {16'd0, replay_timeout};
          end
          default: known = 1'b0;
        endcase
      end
      4'h1: begin
        writable = 1'b1;
        read_value = {23'd0, quota[req_port]};
      end
      4'h2: read_value = {7'd0, port_down[req_port], 6'd0, replay_num[req_port], 7'd0, issued[req_port]};
      4'h3: read_value = {ignored_total[req_port], rollover_total[req_port], replay_total[req_port]};
      4'h4: begin
        known = req_addr[3:2] == 2'd0;
        read_value = {22'd0, free_count};
      end
      default: known = 1'b0;
    endcase
  end

  // quota rules, with the sum of the other three quotas kept per port
  logic [3:0][9:0] quota_others;
  logic [10:0]     quota_sum;
  logic            quota_ok;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      logic [9:0] sum;
      sum = 10'd0;
      for (int other = 0; other < 4; other++) begin
        if (other != port) begin
          sum = sum + 10'(quota[other]);
        end
      end
      quota_others[port] <= sum;
    end
  end

  assign quota_sum = {1'b0, quota_others[req_port]} + {2'd0, req_data[8:0]};
  assign quota_ok = req_data[8:0] <= 9'd256 && quota_sum <= 11'd511;

  logic refused;

  always_comb begin
    refused = !known || req_addr[1:0] != 2'b00;
    if (req_write) begin
      if (!writable) begin
        refused = 1'b1;
      end else if (req_addr[7:4] == 4'h1 && !quota_ok) begin
        refused = 1'b1;
      end else if (req_addr[7:4] == 4'h0 && req_addr[3:2] == 2'd2 && req_data[15:4] == 12'd0) begin
        refused = 1'b1;
      end
    end
  end

  // checked request
  logic        check_valid;
  logic        check_refused;
  logic        check_write;
  logic [5:0]  check_addr;
  logic [15:0] check_data;
  logic [31:0] check_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_refused <= refused;
    check_write <= req_write;
    check_addr <= req_addr[7:2];
    check_data <= req_data;
    check_read <= read_value;
  end

  // completion
  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_cpl_valid <= 1'b0;
      xbar_cpl_error <= 1'b0;
      xbar_cpl_data <= 32'd0;
    end else begin
      xbar_cpl_valid <= check_valid;
      xbar_cpl_error <= check_valid && check_refused;
      xbar_cpl_data <= (check_valid && !check_write && !check_refused) ? check_read : 32'd0;
    end
  end

  // settings
  logic       accepted_write;
  logic [3:0] quota_write;

  assign accepted_write = check_valid && check_write && !check_refused;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      quota_write[port] = accepted_write && check_addr == 6'(4 + port);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_enable <= 4'hf;
      timer_enable <= 1'b1;
      replay_timeout <= 16'h0800;
      quota <= {4{QuotaReset}};
    end else begin
      if (accepted_write && check_addr == 6'd1) begin
        tx_enable <= check_data[3:0];
        timer_enable <= check_data[8];
      end
      if (accepted_write && check_addr == 6'd2) begin
        replay_timeout <= check_data;
      end
      for (int port = 0; port < 4; port++) begin
        if (quota_write[port]) begin
          quota[port] <= check_data[8:0];
        end
      end
    end
  end

  // saturating counters
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_total <= '0;
      rollover_total <= '0;
      ignored_total <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (replay_event[port] && replay_total[port] != 16'hffff) begin
          replay_total[port] <= replay_total[port] + 16'd1;
        end
        if (rollover_event[port] && rollover_total[port] != 8'hff) begin
          rollover_total[port] <= rollover_total[port] + 8'd1;
        end
        if (ignored_event[port] && ignored_total[port] != 8'hff) begin
          ignored_total[port] <= ignored_total[port] + 8'd1;
        end
      end
    end
  end

  // start-up sequence
  logic       init_active;
  logic [3:0] init_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_stop_req <= 1'b1;
      init_active <= 1'b0;
      init_step <= 4'd0;
    end else if (init_active) begin
      init_step <= init_step + 4'd1;
      if (init_step == 4'd9) begin
        init_active <= 1'b0;
        xbar_stop_req <= 1'b0;
      end
    end else if (xbar_stop_req && xbar_stop_ack) begin
      init_active <= 1'b1;
    end
  end

  logic init_message;

  assign init_message = init_active && init_step != 4'd9;

  // New credits in three steps: the room left to the port and to all ports,
  // their minimum, and the grant. Only the grant step raises issued counts, so
  // the rooms are never stale upwards.
  logic [1:0]  grant_port;
  logic [1:0]  grant_step;
  logic        grant_valid;
  logic        grant_cancel;
  logic [8:0]  grant_count;
  logic [9:0]  issued_total;
  logic [9:0]  total_room;
  logic [8:0]  port_room;

  always_comb begin
    issued_total = 10'd0;
    for (int port = 0; port < 4; port++) begin
      issued_total = issued_total + {1'b0, issued[port]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_port <= 2'd0;
      grant_step <= 2'd0;
      grant_valid <= 1'b0;
      grant_cancel <= 1'b0;
    end else begin
      grant_step <= grant_step == 2'd2 ? 2'd0 : grant_step + 2'd1;
      grant_valid <= 1'b0;
      case (grant_step)
        2'd0: grant_cancel <= quota_write != 4'b0000;
        2'd1: grant_valid <= !grant_cancel && quota_write == 4'b0000 && !xbar_stop_req
                          && port_room != 9'd0 && total_room != 10'd0;
        default: grant_port <= grant_port + 2'd1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (grant_step == 2'd0) begin
      total_room <= IssueLimit - issued_total;
      port_room <= quota[grant_port] > issued[grant_port] ? quota[grant_port] - issued[grant_port] : 9'd0;
    end
    grant_count <= {1'b0, port_room} < total_room ? port_room : total_room[8:0];
  end

  // message requests: cell credits 0 to 3, TLP credits 4 to 7, reclaims 8 to 11
  logic [3:0][8:0] cell_pending;
  logic [3:0][3:0] tlp_pending;
  logic [3:0]      reclaim_want;
  logic [3:0]      reclaim_open;
  logic [11:0]     message_req;
  logic [3:0]      last_message;
  logic [11:0]     message_grant;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      message_req[port] = cell_pending[port] != 9'd0;
      message_req[4 + port] = tlp_pending[port] != 4'd0;
      message_req[8 + port] = reclaim_want[port] && !reclaim_open[port];
    end
    if (xbar_stop_req) begin
      message_req = 12'd0;
    end
  end

  always_comb begin
    message_grant = 12'd0;
    for (int offset = 12; offset >= 1; offset--) begin
      logic [4:0] index;
      index = 5'(last_message) + 5'(offset);
      if (index >= 5'd12) begin
        index = index - 5'd12;
      end
      if (message_req[index[3:0]]) begin
        message_grant = 12'd1 << index;
      end
    end
  end

  logic [3:0] message_index;

  always_comb begin
    message_index = 4'd0;
    for (int index = 0; index < 12; index++) begin
      if (message_grant[index]) begin
        message_index = 4'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_message <= 4'd11;
    end else if (message_req != 12'd0) begin
      last_message <= message_index;
    end
  end

  // credit message register
  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_credit_valid <= 1'b0;
      xbar_credit_init <= 1'b0;
      xbar_credit_kind <= 2'd0;
      xbar_credit_port <= 2'd0;
      xbar_credit_count <= 9'd0;
    end else if (init_message) begin
      xbar_credit_valid <= 1'b1;
      xbar_credit_init <= 1'b1;
      xbar_credit_port <= init_step[1:0];
      if (init_step[3]) begin
        xbar_credit_kind <= 2'd2;
        xbar_credit_count <= 9'd1;
        xbar_credit_port <= 2'd0;
      end else if (init_step[2]) begin
        xbar_credit_kind <= 2'd1;
        xbar_credit_count <= 9'd8;
      end else begin
        xbar_credit_kind <= 2'd0;
        xbar_credit_count <= quota[init_step[1:0]];
      end
    end else begin
      xbar_credit_valid <= message_req != 12'd0;
      xbar_credit_init <= 1'b0;
      xbar_credit_kind <= message_index[3] ? 2'd3 : message_index[3:2];
      xbar_credit_port <= message_index[1:0];
      case (message_index[3:2])
        2'd0: xbar_credit_count <= cell_pending[message_index[1:0]];
        2'd1: xbar_credit_count <= {5'd0, tlp_pending[message_index[1:0]]};
        default: xbar_credit_count <= 9'd0;
      endcase
    end
  end

  // reclaim answer, registered at the pins
  logic       reclaim_taken;
  logic [1:0] reclaim_port;
  logic [8:0] reclaim_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      reclaim_taken <= 1'b0;
    end else begin
      reclaim_taken <= xbar_reclaim_valid && !xbar_stop_req;
    end
  end

  always_ff @(posedge clk) begin
    reclaim_port <= xbar_reclaim_port;
    reclaim_count <= xbar_reclaim_count;
  end

  // issued credits and returns per port
  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      cell_pending <= '0;
      tlp_pending <= '0;
      reclaim_want <= '0;
      reclaim_open <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        logic [1:0] returns;
        logic       over_one;
        logic       over_two;
        logic [1:0] held;
        logic [8:0] granted;
        logic [8:0] reclaimed;
        logic [8:0] issued_base;
        logic [8:0] pending_base;

        // Held-back returns are subtracted last, because the excess over the
        // quota is the long path here.
        returns = 2'(walk_cell_credit[port]) + 2'(drop_cell_credit[port]);
        over_one = issued[port] > quota[port];
        over_two = issued[port] > quota[port] + 9'd1;
        held = over_two ? returns : (over_one && returns != 2'd0) ? 2'd1 : 2'd0;
        granted = (grant_valid && grant_port == 2'(port)) ? grant_count : 9'd0;
        reclaimed = (reclaim_taken && reclaim_port == 2'(port)) ? reclaim_count : 9'd0;
        issued_base = issued[port] + granted - reclaimed;
        pending_base = (message_grant[port] ? 9'd0 : cell_pending[port]) + granted + 9'(returns);

        if (init_message && init_step == 4'(port)) begin
          issued[port] <= quota[port];
        end else begin
          issued[port] <= issued_base - 9'(held);
        end

        cell_pending[port] <= pending_base - 9'(held);
        tlp_pending[port] <= (message_grant[4 + port] ? 4'd0 : tlp_pending[port])
                           + 4'(ring_tlp_credit[port]) + 4'(drop_tlp_credit[port]);

        if (quota_write[port] && check_data[8:0] < issued[port]) begin
          reclaim_want[port] <= 1'b1;
        end else if (message_grant[8 + port]) begin
          reclaim_want[port] <= 1'b0;
        end
        if (message_grant[8 + port]) begin
          reclaim_open[port] <= 1'b1;
        end else if (reclaim_taken && reclaim_port == 2'(port)) begin
          reclaim_open[port] <= 1'b0;
        end
      end
    end
  end

endmodule
