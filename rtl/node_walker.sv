// ============================================================================
// node_walker.sv    node cursors, directory and list reads
// ============================================================================

module node_walker #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             table_write_valid,
  input  logic [1:0]       table_write_target,
  input  logic [9:0]       table_write_address,
  input  logic [63:0]      table_write_data,

  input  logic             sweep_start,
  input  logic [255:0]     node_mask,
  input  logic [7:0]       book_mask,

  input  logic [4:0]       window_span,
  output logic [2:0]       fill_count,
  output logic [3:0][20:0] fill_entry,
  output logic             walker_idle
);

  typedef enum logic [1:0] {
    NEED = 2'd0,
    WAIT = 2'd1,
    LIST = 2'd2,
    DONE = 2'd3
  } cursor_state_t;

  localparam logic [1:0] TARGET_LISTS     = 2'd1;
  localparam logic [1:0] TARGET_DIRECTORY = 2'd2;

  // --------------------------------------------------------------------------
  // Cursor state
  // --------------------------------------------------------------------------

  cursor_state_t [7:0]       state;
  logic          [7:0][5:0]  next_group;
  logic          [7:0][11:0] entry_index;
  logic          [7:0][12:0] remaining;
  logic          [7:0]       rr_mask;

  logic          [2:0]       pending_count;
  logic          [3:0]       pending_take;
  logic          [3:0]       pending_banks;
  logic          [7:0]       pending_node;

  // bits 31 to 25 of a directory entry are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic          [31:0]      directory_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          [3:0][63:0] list_data;

  // --------------------------------------------------------------------------
  // Priority helpers
  // --------------------------------------------------------------------------

  // Bit i is set when any bit below i is set. Written as a prefix tree,
  // because synthesis keeps a loop of ORs as a chain.
  function automatic logic [31:0] any_below(logic [31:0] value);
    logic [31:0] seen;
    seen = value << 1;
    for (int level = 0; level < 5; level++) begin
      seen = seen | (seen << (1 << level));
    end
    return seen;
  endfunction

  function automatic logic [31:0] lowest_one(logic [31:0] value);
    return value & ~any_below(value);
  endfunction

  function automatic logic [4:0] one_hot_index(logic [31:0] value);
    logic [4:0]  index;
    logic [31:0] positions;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int position = 0; position < 32; position++) begin
        positions[position] = position[bit_index];
      end
      index[bit_index] = |(value & positions);
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Directory read
  // --------------------------------------------------------------------------

  logic [7:0]  need;
  logic [7:0]  need_select;
  logic [2:0]  need_cursor;
  logic        group_found;
  logic [4:0]  found_group;
  logic        directory_read;

  always_comb begin
    for (int cursor = 0; cursor < 8; cursor++) begin
      need[cursor] = state[cursor] == NEED;
    end
  end

  assign need_select = 8'(lowest_one(32'(need)));

  // Each cursor searches its own column of the node mask a cycle ahead of
  // its directory read, so that the directory address is a select of
  // registered results. A cursor reads its result no earlier than two
  // cycles after its group last moved, because it spends the cycle between
  // in WAIT, and a cursor in DONE holds group 0 for the next sweep.
  logic [7:0][31:0] cursor_candidates;
  logic [7:0][4:0]  cursor_first;
  logic [7:0][4:0]  cursor_found;
  logic [7:0]       cursor_any;

  always_comb begin
    for (int cursor = 0; cursor < 8; cursor++) begin
      for (int group = 0; group < 32; group++) begin
        cursor_candidates[cursor][group] = node_mask[8 * group + cursor] && 6'(group) >= next_group[cursor];
      end
      cursor_first[cursor] = one_hot_index(lowest_one(cursor_candidates[cursor]));
    end
  end

  always_ff @(posedge clk) begin
    for (int cursor = 0; cursor < 8; cursor++) begin
      cursor_found[cursor] <= cursor_first[cursor];
      cursor_any[cursor]   <= |cursor_candidates[cursor];
    end
  end

  always_comb begin
    need_cursor = '0;
    group_found = 1'b0;
    found_group = '0;
    for (int cursor = 0; cursor < 8; cursor++) begin
      if (need_select[cursor]) begin
        need_cursor = need_cursor | 3'(cursor);
        group_found = group_found | cursor_any[cursor];
        found_group = found_group | cursor_found[cursor];
      end
    end
  end

  assign directory_read = |need && group_found;

  // --------------------------------------------------------------------------
  // List read
  // --------------------------------------------------------------------------

  // listing is a one-hot copy of the LIST state, kept in a register so that
  // the round robin and the list macro address start from flop outputs.
  logic [7:0]  listing;
  logic [7:0]  listing_after;
  logic [7:0]  list_select;
  logic [7:0]  rr_mask_next;
  logic        window_room;
  logic        list_read;
  logic [2:0]  list_cursor;
  logic [11:0] list_index;
  logic [5:0]  list_group;
  logic [2:0]  list_count;
  logic [3:0]  list_take;

  // Round robin: rr_mask holds the cursors from list_rr upward.
  assign listing_after = listing & rr_mask;
  assign list_select   = |listing_after ? 8'(lowest_one(32'(listing_after))) : 8'(lowest_one(32'(listing)));
  assign rr_mask_next  = list_select[7] ? 8'hFF : 8'(any_below(32'(list_select)));

  assign window_room = 7'(window_span) + 7'(pending_count) + 7'(fill_count) + 7'd4 <= 7'(WINDOW_DEPTH);
  assign list_read   = window_room && |listing;

  // Each cursor computes its own step, so that the selected cursor's update
  // does not wait for the selection. The counters written back assume a
  // whole word, because a cursor that takes its last entries goes to NEED
  // and loads both again from the directory.
  logic [7:0][2:0]  cursor_room;
  logic [7:0][2:0]  cursor_count;
  logic [7:0][3:0]  cursor_take;
  logic [7:0][11:0] cursor_next_index;
  logic [7:0][12:0] cursor_next_remaining;
  logic [7:0]       cursor_last;
  logic [3:0][7:0]  cursor_in_bank;

  always_comb begin
    for (int cursor = 0; cursor < 8; cursor++) begin
      cursor_room[cursor] = 3'd4 - 3'(entry_index[cursor][1:0]);
      cursor_last[cursor] = remaining[cursor] <= 13'(cursor_room[cursor]);
      if (cursor_last[cursor]) begin
        cursor_count[cursor] = 3'(remaining[cursor]);
      end else begin
        cursor_count[cursor] = cursor_room[cursor];
      end
      for (int position = 0; position < 4; position++) begin
        cursor_take[cursor][position] = 2'(position) >= entry_index[cursor][1:0]
                                     && remaining[cursor] > 13'(2'(position) - entry_index[cursor][1:0]);
      end
      cursor_next_index[cursor]     = {entry_index[cursor][11:2] + 10'd1, 2'b00};
      cursor_next_remaining[cursor] = remaining[cursor] - 13'(cursor_room[cursor]);
      for (int bank = 0; bank < 4; bank++) begin
        cursor_in_bank[bank][cursor] = entry_index[cursor][3:2] == 2'(bank);
      end
    end
  end

  always_comb begin
    list_cursor = '0;
    list_index  = '0;
    list_group  = '0;
    list_count  = '0;
    list_take   = '0;
    for (int cursor = 0; cursor < 8; cursor++) begin
      if (list_select[cursor]) begin
        list_cursor = list_cursor | 3'(cursor);
        list_index  = list_index | entry_index[cursor];
        list_group  = list_group | next_group[cursor];
        list_count  = list_count | cursor_count[cursor];
        list_take   = list_take | cursor_take[cursor];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cursor update
  // --------------------------------------------------------------------------

  logic [12:0] directory_count;
  logic [11:0] directory_start;

  assign directory_count = directory_data[24:12];
  assign directory_start = directory_data[11:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= {8{DONE}};
      listing    <= '0;
      next_group <= '0;
      rr_mask    <= '1;
    end else if (sweep_start) begin
      state   <= {8{NEED}};
      rr_mask <= '1;
    end else begin
      for (int cursor = 0; cursor < 8; cursor++) begin
        case (state[cursor])
          NEED: begin
            if (need_select[cursor]) begin
              if (group_found) begin
                state[cursor]      <= WAIT;
                next_group[cursor] <= 6'(found_group) + 6'd1;
              end else begin
                state[cursor]      <= DONE;
                next_group[cursor] <= '0;
              end
            end
          end
          WAIT: begin
            entry_index[cursor] <= directory_start;
            remaining[cursor]   <= directory_count;
            if (directory_count == '0) begin
              state[cursor] <= NEED;
            end else begin
              state[cursor]   <= LIST;
              listing[cursor] <= 1'b1;
            end
          end
          LIST: begin
            if (list_read && list_select[cursor]) begin
              entry_index[cursor] <= cursor_next_index[cursor];
              remaining[cursor]   <= cursor_next_remaining[cursor];
              if (cursor_last[cursor]) begin
                state[cursor]   <= NEED;
                listing[cursor] <= 1'b0;
              end
            end
          end
          default: begin
          end
        endcase
      end
      if (list_read) begin
        rr_mask <= rr_mask_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || sweep_start) begin
      pending_count <= '0;
      pending_take  <= '0;
    end else if (list_read) begin
      pending_count <= list_count;
      pending_take  <= list_take;
    end else begin
      pending_count <= '0;
      pending_take  <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (list_read) begin
      pending_banks <= 4'b0001 << list_index[3:2];
      pending_node  <= {5'(list_group - 6'd1), list_cursor};
    end
  end

  // The walker is idle once every cursor is done and the last fill is out.
  logic all_done;

  always_comb begin
    all_done = 1'b1;
    for (int cursor = 0; cursor < 8; cursor++) begin
      all_done = all_done && state[cursor] == DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walker_idle <= 1'b1;
    end else begin
      walker_idle <= all_done && !sweep_start && pending_count == '0 && fill_count == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  // The list word is filtered and packed in the cycle after its read and
  // registered, because the macro output leaves no time for the window's
  // slot decode in the same cycle. The window takes it one cycle later.
  logic [63:0]       fill_word;
  logic [3:0]        fill_keep;
  logic [3:0][2:0]   fill_rank;
  logic [2:0]        packed_count;
  logic [3:0][20:0]  packed_entry;

  // The bank is held one-hot, so that each select bit drives one gate a bit.
  // The book mask is looked up in every bank's word ahead of the bank
  // select, so that the select starts the packing without the lookup.
  logic [3:0]      bank_column;
  logic [3:0][3:0] bank_book_kept;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_column[bank] = list_data[bank][i];
      end
      fill_word[i] = |(bank_column & pending_banks);
    end
    for (int position = 0; position < 4; position++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_book_kept[position][bank] = book_mask[list_data[bank][16*position+10 +: 3]];
      end
      fill_keep[position] = pending_take[position] && |(bank_book_kept[position] & pending_banks);
    end
    fill_rank[0] = 3'd0;
    fill_rank[1] = 3'(fill_keep[0]);
    fill_rank[2] = 3'(fill_keep[0]) + 3'(fill_keep[1]);
    fill_rank[3] = 3'(fill_keep[0]) + 3'(fill_keep[1]) + 3'(fill_keep[2]);
    packed_count = fill_rank[3] + 3'(fill_keep[3]);
    packed_entry = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int position = 0; position < 4; position++) begin
        if (fill_keep[position] && fill_rank[position] == 3'(slot)) begin
          packed_entry[slot] = {fill_word[16*position +: 10], pending_node, fill_word[16*position+10 +: 3]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || sweep_start) begin
      fill_count <= '0;
    end else begin
      fill_count <= packed_count;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry <= packed_entry;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic list_write;
  logic directory_write;

  assign list_write      = table_write_valid && table_write_target == TARGET_LISTS;
  assign directory_write = table_write_valid && table_write_target == TARGET_DIRECTORY;

  for (genvar bank = 0; bank < 4; bank++) begin : list_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write   = list_write && table_write_address[1:0] == 2'(bank);
    assign bank_read    = list_read && |(list_select & cursor_in_bank[bank]);
    assign bank_address = bank_write ? table_write_address[9:2] : list_index[11:4];

    sram_256x64 memory (
      .clk   (clk),
      .ce    (bank_write || bank_read),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (table_write_data),
      .rdata (list_data[bank])
    );
  end

  sram_256x32 directory_memory (
    .clk   (clk),
    .ce    (directory_write || directory_read),
    .we    (directory_write),
    .addr  (directory_write ? table_write_address[7:0] : {found_group, need_cursor}),
    .wdata (table_write_data[31:0]),
    .rdata (directory_data)
  );

endmodule
