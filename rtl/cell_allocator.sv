// Free map and reference counts of the 768 cells. Each bank keeps one free row
// as a registered candidate, because a find-first over a 256-bit bank map
// takes most of a cycle. A write goes to a bank that is not read in the same
// cycle, picked from choices made ahead for every read bank, so the read
// grant only steers a final mux. A cell leaves its bank's map when it becomes
// the candidate, through a registered one-hot mask applied one cycle later,
// so the find-first starts from registers without a row decode. The count
// update of a write is registered first and applied one cycle later, and a
// reference drop takes two cycles to read its count before it is applied.
module cell_allocator
  import rpb_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  // cell request of the write port
  input  logic       alloc_valid,
  input  logic [1:0] alloc_refs,
  output cell_t      alloc_cell,

  // the same write per bank, for the bank decoders
  output logic [2:0]      write_taken,
  output logic [2:0][7:0] write_rows,

  // the write of the cycle before, for the metadata ready bits
  output logic       taken_valid,
  output cell_t      taken_cell,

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

  // the same lowest set bit as a one-hot mask, zero for an empty map
  function automatic logic [255:0] lowest_one(input logic [255:0] bits);
    logic [15:0]  group_any;
    logic [15:0]  group_first;
    logic [255:0] result;
    logic         below;
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |bits[16*group +: 16];
    end
    below = 1'b0;
    for (int group = 0; group < 16; group++) begin
      group_first[group] = group_any[group] && !below;
      below = below || group_any[group];
    end
    for (int group = 0; group < 16; group++) begin
      logic seen;
      seen = 1'b0;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        result[16*group + bit_index] = group_first[group] && bits[16*group + bit_index] && !seen;
        seen = seen || bits[16*group + bit_index];
      end
    end
    return result;
  endfunction

  // rotate the preference so that writes spread over the banks
  function automatic logic [1:0] pick_bank(input logic [2:0] eligible, input logic [1:0] last);
    logic [1:0] bank;
    bank = 2'd0;
    case (last)
      2'd0: begin
        if (eligible[0]) bank = 2'd0;
        if (eligible[2]) bank = 2'd2;
        if (eligible[1]) bank = 2'd1;
      end
      2'd1: begin
        if (eligible[1]) bank = 2'd1;
        if (eligible[0]) bank = 2'd0;
        if (eligible[2]) bank = 2'd2;
      end
      default: begin
        if (eligible[2]) bank = 2'd2;
        if (eligible[1]) bank = 2'd1;
        if (eligible[0]) bank = 2'd0;
      end
    endcase
    return bank;
  endfunction

  logic [2:0][255:0]      free_map;
  logic [2:0][7:0]        cand_row;
  logic [2:0]             cand_valid;
  logic [1:0]             last_bank;
  logic [2:0][255:0][1:0] ref_count;

  // write bank for each read bank, and for no read (index 3)
  logic [3:0][2:0] eligible;
  logic [3:0][1:0] choice;
  cell_t [3:0]     choice_cell;
  logic [1:0]      read_index;
  logic [1:0]      write_bank;
  logic [2:0]      bank_taken;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      eligible[index] = cand_valid & ~(3'b001 << index);
      choice[index] = pick_bank(eligible[index], last_bank);
      choice_cell[index] = {choice[index], cand_row[choice[index]]};
    end
  end

  assign read_index = read_valid ? read_bank : 2'd3;
  assign write_bank = choice[read_index];
  assign alloc_cell = choice_cell[read_index];

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_taken[bank] = alloc_valid && write_bank == 2'(bank);
    end
  end

  assign write_taken = bank_taken;
  assign write_rows = cand_row;

  // write of the cycle before
  logic [1:0] taken_refs;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_cell <= alloc_cell;
    taken_refs <= alloc_refs;
  end

  // reference drop
  // The count of a dropped cell is read over two cycles: the cell's group of
  // sixteen counts is registered first, then one count is picked from it.
  // The counts that the two drops ahead write meanwhile are forwarded.
  logic             staged_valid;
  cell_t            staged_cell;
  logic [15:0][1:0] staged_group;
  logic [15:0][1:0] drop_group;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      case (drop_cell[9:8])
        2'd0: drop_group[index] = ref_count[0][{drop_cell[7:4], 4'(index)}];
        2'd1: drop_group[index] = ref_count[1][{drop_cell[7:4], 4'(index)}];
        default: drop_group[index] = ref_count[2][{drop_cell[7:4], 4'(index)}];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_cell <= drop_cell;
    staged_group <= drop_group;
  end

  logic       drop_held;
  cell_t      held_cell;
  logic [1:0] held_count;
  logic       held_frees;
  logic       written_valid;
  cell_t      written_cell;
  logic [1:0] written_count;
  logic [1:0] staged_count;

  always_comb begin
    staged_count = staged_group[staged_cell[3:0]];
    if (written_valid && written_cell == staged_cell) begin
      staged_count = written_count;
    end
    if (drop_held && held_cell == staged_cell) begin
      staged_count = held_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_held <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      drop_held <= staged_valid;
      written_valid <= drop_held;
    end
  end

  always_ff @(posedge clk) begin
    held_cell <= staged_cell;
    held_count <= staged_count;
    written_cell <= held_cell;
    written_count <= held_count - 2'd1;
  end

  assign held_frees = drop_held && held_count == 2'd0;

  // free map and candidates
  // The map holds the free cells that are not candidates. A cell found as
  // the new candidate is cleared from the map one cycle later, from a
  // registered one-hot mask, and masked from the find-first in that cycle.
  // The cell taken in a cycle is the candidate, so it has left the map
  // already. A freed cell enters the map and becomes a candidate one cycle
  // later, which the quota rules leave margin for.
  logic [2:0]             clear_pending;
  logic [2:0][255:0]      clear_mask;
  logic [2:0][255:0]      map_others;
  logic [2:0][255:0]      map_freed;
  logic [2:0][8:0]        map_found;
  logic [2:0]             cand_update;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      map_others[bank] = free_map[bank] & ~(clear_pending[bank] ? clear_mask[bank] : 256'd0);
      map_freed[bank] = (held_frees && held_cell[9:8] == 2'(bank)) ? 256'(1) << held_cell[7:0] : '0;
      map_found[bank] = find_first(map_others[bank]);
      cand_update[bank] = bank_taken[bank] || !cand_valid[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      // cell 0 of each bank is the first candidate, so it is not in the map
      free_map <= {3{~256'd1}};
      cand_valid <= '1;
      cand_row <= '0;
      clear_pending <= '0;
      last_bank <= 2'd2;
    end else begin
      for (int bank = 0; bank < 3; bank++) begin
        logic [8:0] found;
        found = map_found[bank];
        free_map[bank] <= map_others[bank] | map_freed[bank];
        clear_pending[bank] <= cand_update[bank];
        if (cand_update[bank]) begin
          cand_valid[bank] <= found[8];
          cand_row[bank] <= found[7:0];
        end
      end
      if (alloc_valid) begin
        last_bank <= write_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      clear_mask[bank] <= lowest_one(map_others[bank]);
    end
  end

  // reference counts
  always_ff @(posedge clk) begin
    if (taken_valid) begin
      case (taken_cell[9:8])
        2'd0: ref_count[0][taken_cell[7:0]] <= taken_refs;
        2'd1: ref_count[1][taken_cell[7:0]] <= taken_refs;
        default: ref_count[2][taken_cell[7:0]] <= taken_refs;
      endcase
    end
    if (drop_held && !held_frees) begin
      case (held_cell[9:8])
        2'd0: ref_count[0][held_cell[7:0]] <= held_count - 2'd1;
        2'd1: ref_count[1][held_cell[7:0]] <= held_count - 2'd1;
        default: ref_count[2][held_cell[7:0]] <= held_count - 2'd1;
      endcase
    end
  end

  // free cells
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 10'd768;
    end else begin
      free_count <= free_count + 10'(held_frees) - 10'(alloc_valid);
    end
  end

  // Under the quota rules at most 511 cells are in use, so a bank other than
  // the one being read always has a candidate.
  always_ff @(posedge clk) begin
    if (!reset && alloc_valid) begin
      assert (eligible[read_index] != 3'b000);
    end
  end

  logic drop_free;

  always_comb begin
    case (drop_cell[9:8])
      2'd0: drop_free = free_map[0][drop_cell[7:0]];
      2'd1: drop_free = free_map[1][drop_cell[7:0]];
      default: drop_free = free_map[2][drop_cell[7:0]];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset && drop_valid) begin
      assert (!drop_free);
      assert (!(held_frees && held_cell == drop_cell));
      assert (!(taken_valid && taken_cell == drop_cell));
    end
    if (!reset && staged_valid) begin
      assert (!(held_frees && held_cell == staged_cell));
    end
    // a candidate has left its map, or leaves it through the pending clear
    for (int bank = 0; bank < 3; bank++) begin
      logic [255:0] others;
      others = map_others[bank];
      if (!reset && cand_valid[bank]) begin
        assert (!others[cand_row[bank]]);
      end
    end
  end

endmodule
