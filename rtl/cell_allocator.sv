// Free map and reference counts of the 768 cells. Each bank keeps one free row
// as a registered candidate, because a find-first over a 256-bit bank map
// takes most of a cycle. A write goes to a bank that is not read in the same
// cycle, and the bank that gave its candidate finds its next one with that
// candidate masked, so no cell is handed out twice.
module cell_allocator
  import rpb_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  // cell request of the write port
  input  logic       alloc_valid,
  input  logic [1:0] alloc_refs,
  output cell_t      alloc_cell,

  // the same write per bank, for the bank and metadata decoders
  output logic [2:0]      write_taken,
  output logic [2:0][7:0] write_rows,

  // bank read granted in this cycle
  input  logic       read_valid,
  input  logic [1:0] read_bank,

  // reference drops of the free walk
  input  logic       drop_valid,
  input  cell_t      drop_cell,

  output logic [9:0] free_count
);

  // lowest set bit of a bank map, with a found flag
  function automatic logic [8:0] find_first(input logic [255:0] bits);
    logic [15:0]      group_any;
    logic [15:0][3:0] group_low;
    logic [8:0]       result;
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |bits[16*group +: 16];
      group_low[group] = 4'd0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (bits[16*group + bit_index]) begin
          group_low[group] = 4'(bit_index);
        end
      end
    end
    result = 9'd0;
    for (int group = 15; group >= 0; group--) begin
      if (group_any[group]) begin
        result = {1'b1, 4'(group), group_low[group]};
      end
    end
    return result;
  endfunction

  logic [2:0][255:0]     free_map;
  logic [2:0][7:0]       cand_row;
  logic [2:0]            cand_valid;
  logic [1:0]            last_bank;
  logic [2:0][255:0][1:0] ref_count;

  // write bank
  logic [2:0] eligible;
  logic [1:0] write_bank;
  logic [2:0] bank_taken;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      eligible[bank] = cand_valid[bank] && !(read_valid && read_bank == 2'(bank));
    end
  end

  // rotate the preference so that writes spread over the banks
  always_comb begin
    write_bank = 2'd0;
    case (last_bank)
      2'd0: begin
        if (eligible[0]) write_bank = 2'd0;
        if (eligible[2]) write_bank = 2'd2;
        if (eligible[1]) write_bank = 2'd1;
      end
      2'd1: begin
        if (eligible[1]) write_bank = 2'd1;
        if (eligible[0]) write_bank = 2'd0;
        if (eligible[2]) write_bank = 2'd2;
      end
      default: begin
        if (eligible[2]) write_bank = 2'd2;
        if (eligible[1]) write_bank = 2'd1;
        if (eligible[0]) write_bank = 2'd0;
      end
    endcase
  end

  assign alloc_cell = {write_bank, cand_row[write_bank]};

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_taken[bank] = alloc_valid && write_bank == 2'(bank);
    end
  end

  assign write_taken = bank_taken;
  assign write_rows = cand_row;

  // reference drop
  logic [1:0] drop_count;
  logic       drop_frees;

  assign drop_count = ref_count[drop_cell[9:8]][drop_cell[7:0]];
  assign drop_frees = drop_valid && drop_count == 2'd0;

  // free map and candidates
  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      cand_valid <= '1;
      cand_row <= '0;
      last_bank <= 2'd2;
    end else begin
      for (int bank = 0; bank < 3; bank++) begin
        logic [255:0] taken;
        logic [255:0] freed;
        logic [255:0] others;
        logic [8:0]   found;
        taken = bank_taken[bank] ? 256'(1) << cand_row[bank] : '0;
        freed = (drop_frees && drop_cell[9:8] == 2'(bank)) ? 256'(1) << drop_cell[7:0] : '0;
        free_map[bank] <= (free_map[bank] & ~taken) | freed;

        // A freed cell is not in this map yet, so it becomes a candidate one
        // cycle later. The quota rules leave enough margin for that.
        others = free_map[bank];
        if (cand_valid[bank]) begin
          others[cand_row[bank]] = 1'b0;
        end
        found = find_first(others);
        if (bank_taken[bank] || !cand_valid[bank]) begin
          cand_valid[bank] <= found[8];
          cand_row[bank] <= found[7:0];
        end
      end
      if (alloc_valid) begin
        last_bank <= write_bank;
      end
    end
  end

  // reference counts
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      if (bank_taken[bank]) begin
        ref_count[bank][cand_row[bank]] <= alloc_refs;
      end
    end
    if (drop_valid && !drop_frees) begin
      ref_count[drop_cell[9:8]][drop_cell[7:0]] <= drop_count - 2'd1;
    end
  end

  // free cells
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 10'd768;
    end else begin
      free_count <= free_count + 10'(drop_frees) - 10'(alloc_valid);
    end
  end

  // Under the quota rules at most 511 cells are in use, so a bank other than
  // the one being read always has a candidate.
  always_ff @(posedge clk) begin
    if (!reset && alloc_valid) begin
      assert (eligible != 3'b000);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && drop_valid) begin
      assert (!free_map[drop_cell[9:8]][drop_cell[7:0]]);
    end
  end

endmodule
