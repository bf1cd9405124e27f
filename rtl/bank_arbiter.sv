// One cell read per cycle, granted round robin among the port sequencers. The
// granted read and the allocator's write drive the addresses of the three
// banks, and the read data of the bank that was read passes an AND-OR chain
// with one stage per bank into the read data register.
module bank_arbiter
  import rpb_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // sequencer requests
  input  logic [3:0]       read_req,
  input  cell_t [3:0]      read_cell,
  output logic [3:0]       read_grant,
  output logic             read_valid,
  output cell_t            granted_cell,

  // cell write, one-hot bank and the row of each bank
  input  logic [2:0]       write_taken,
  input  logic [2:0][7:0]  write_rows,

  // bank macros, both halves of a bank share the controls
  output logic [2:0]       bank_ce,
  output logic [2:0]       bank_we,
  output logic [2:0][7:0]  bank_addr,
  input  logic [2:0][511:0] bank_read_data,

  output logic [511:0]     read_data
);

  logic [1:0] last_grant;
  logic [1:0] granted;

  assign granted = round_robin(read_req, last_grant);
  assign read_valid = read_req != 4'b0000;
  assign read_grant = read_valid ? 4'b0001 << granted : 4'b0000;
  assign granted_cell = read_cell[granted];

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 2'd3;
    end else if (read_valid) begin
      last_grant <= granted;
    end
  end

  // bank controls
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      logic reading;
      reading = read_valid && granted_cell[9:8] == 2'(bank);
      bank_ce[bank] = reading || write_taken[bank];
      bank_we[bank] = write_taken[bank];
      bank_addr[bank] = write_taken[bank] ? write_rows[bank] : granted_cell[7:0];
    end
  end

  // read mux, one AND-OR stage beside each bank
  logic [2:0]   selected;
  logic [511:0] chain0;
  logic [511:0] chain1;
  logic [511:0] chain2;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      selected[bank] <= read_valid && granted_cell[9:8] == 2'(bank);
    end
  end

  assign chain0 = bank_read_data[0] & {512{selected[0]}};
  assign chain1 = chain0 | (bank_read_data[1] & {512{selected[1]}});
  assign chain2 = chain1 | (bank_read_data[2] & {512{selected[2]}});

  always_ff @(posedge clk) begin
    read_data <= chain2;
  end

  always_ff @(posedge clk) begin
    if (!reset && read_valid) begin
      assert (!write_taken[granted_cell[9:8]]);
    end
  end

endmodule
