// West edge of the block. A registered cell takes a cell index in the next
// cycle and is written into its bank, the entry of the cell before it falls
// due, and a head cell is enqueued to every port of its mask that is not down.
// The link from the previous cell to the newest one is published for one
// cycle, so that a port can follow a TLP while it arrives.
module write_port
  import rpb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // crossbar channel
  input  logic         xbar_valid,
  input  logic         xbar_sop,
  input  logic [3:0]   xbar_mask,
  input  logic [10:0]  xbar_len_dw,
  input  logic [511:0] xbar_data,
  input  logic         stop_req,

  input  logic [3:0]   port_down,

  // cell write
  output logic         alloc_valid,
  output logic [1:0]   alloc_refs,
  input  cell_t        alloc_cell,
  output logic [511:0] write_data,

  // metadata entries due
  output logic         prev_due,
  output cell_t        prev_cell,
  output logic         last_due,
  output logic [5:0]   last_bytes,

  // sequencers
  output logic [3:0]   enq_valid,
  output logic [10:0]  enq_len,
  output logic [3:0]   writing,
  output logic         link_valid,
  output cell_t        link_from,
  output cell_t        link_to,

  // configuration packet
  output logic         cfg_valid,
  output logic [7:0]   cfg_addr,
  output logic         cfg_write,
  output logic [15:0]  cfg_wdata,

  // credits of ports that are down
  output logic [3:0]   drop_cell_credit,
  output logic [3:0]   drop_tlp_credit
);

  // input register
  logic         in_valid;
  logic         in_sop;
  logic [3:0]   in_mask;
  logic [10:0]  in_len;
  logic [511:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xbar_valid && !stop_req;
    end
  end

  always_ff @(posedge clk) begin
    in_sop <= xbar_sop;
    in_mask <= xbar_mask;
    in_len <= xbar_len_dw;
    in_data <= xbar_data;
  end

  assign write_data = in_data;

  // configuration packet
  assign cfg_valid = in_valid && in_sop && in_mask == 4'b0000;
  assign cfg_addr = in_data[7:0];
  assign cfg_write = in_data[8];
  assign cfg_wdata = in_data[47:32];

  // head cell
  logic       head;
  logic [3:0] head_mask;
  logic [3:0] head_drop;
  logic [7:0] head_cells;
  logic [2:0] head_ports;
  logic [3:0] len_last;

  assign head = in_valid && in_sop && in_mask != 4'b0000;
  assign head_mask = in_mask & ~port_down;
  assign head_drop = in_mask & port_down;
  assign head_cells = cell_count(in_len);
  assign head_ports = 3'(head_mask[0]) + 3'(head_mask[1]) + 3'(head_mask[2]) + 3'(head_mask[3]);

  // rest of the TLP
  logic       body_active;
  logic       body_store;
  logic [3:0] body_mask;
  logic [3:0] body_drop;
  logic [7:0] body_left;
  logic [1:0] body_refs;
  logic [5:0] body_bytes;
  logic       body;

  assign body = in_valid && !in_sop && body_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      body_active <= 1'b0;
    end else if (head) begin
      body_active <= head_cells != 8'd1;
    end else if (body && body_left == 8'd1) begin
      body_active <= 1'b0;
    end
  end

  assign len_last = in_len[3:0] - 4'd1;

  always_ff @(posedge clk) begin
    if (head) begin
      body_store <= head_mask != 4'b0000;
      body_mask <= head_mask;
      body_drop <= head_drop;
      body_left <= head_cells - 8'd1;
      body_refs <= 2'(head_ports - 3'd1);
      body_bytes <= {len_last, 2'b11};
    end else if (body) begin
      body_left <= body_left - 8'd1;
    end
  end

  assign writing = body_active && body_store ? body_mask : 4'b0000;

  // allocation and metadata
  assign alloc_valid = (head && head_mask != 4'b0000) || (body && body_store);
  assign alloc_refs = head ? 2'(head_ports - 3'd1) : body_refs;
  assign prev_due = body && body_store;
  assign last_due = (head && head_mask != 4'b0000 && head_cells == 8'd1)
                 || (body && body_store && body_left == 8'd1);
  assign last_bytes = head ? {len_last, 2'b11} : body_bytes;

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      prev_cell <= alloc_cell;
    end
  end

  // enqueue
  assign enq_valid = head ? head_mask : 4'b0000;
  assign enq_len = in_len;

  // link for cut-through
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= body && body_store;
    end
  end

  always_ff @(posedge clk) begin
    link_from <= prev_cell;
    link_to <= alloc_cell;
  end

  // credits of ports that are down
  // Registered, because the port-down levels come from the port slices on
  // the far side of the block and the credit counters have a long add.
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_tlp_credit <= 4'b0000;
      drop_cell_credit <= 4'b0000;
    end else begin
      drop_tlp_credit <= head ? head_drop : 4'b0000;
      drop_cell_credit <= head ? head_drop : body ? body_drop : 4'b0000;
    end
  end

endmodule
