// ============================================================================
// scheduler.sv    window and pick logic of the sweep
// ============================================================================

module scheduler #(
  parameter int WINDOW_DEPTH     = 16,
  parameter int STARVATION_GUARD = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             sweep_start,

  input  logic [2:0]       fill_count,
  input  logic [3:0][20:0] fill_entry,
  output logic [4:0]       window_span,

  input  logic [1:0]       credit_return,
  input  logic [1:0]       context_release,

  output logic [1:0]       pick_valid,
  output logic [1:0][20:0] pick_entry,
  output logic [1:0][5:0]  pick_slot,

  output logic             window_empty,
  output logic             contexts_idle,
  output logic             oldest_valid,
  output logic             oldest_eligible
);

  localparam int DEPTH       = WINDOW_DEPTH;
  localparam int INDEX_WIDTH = $clog2(WINDOW_DEPTH);

  localparam int FOLLOW_GROUP   = 6;
  localparam int POINTER_COPIES = 1 + (DEPTH + FOLLOW_GROUP - 1) / FOLLOW_GROUP;

  typedef logic [DEPTH-1:0]       slot_mask_t;
  typedef logic [INDEX_WIDTH-1:0] slot_index_t;

  // --------------------------------------------------------------------------
  // Priority functions
  // --------------------------------------------------------------------------

  // First request in the order from, from + 1, ... (modulo DEPTH), one-hot.
  // The ring is unrolled into two halves and searched with a log-depth
  // prefix OR, with the slots at or above the start in the low half.
  function automatic slot_mask_t first_upward(slot_mask_t request, slot_mask_t at_or_above);
    logic [2*DEPTH-1:0] unrolled;
    logic [2*DEPTH-1:0] seen;
    logic [2*DEPTH-1:0] first;
    unrolled = {request & ~at_or_above, request & at_or_above};
    seen = unrolled << 1;
    for (int step = 1; step < 2 * DEPTH; step = 2 * step) begin
      seen = seen | (seen << step);
    end
    first = unrolled & ~seen;
    return first[DEPTH-1:0] | first[2*DEPTH-1:DEPTH];
  endfunction

  // First request in the order from - 1, from - 2, ..., from - DEPTH
  function automatic slot_mask_t first_downward(slot_mask_t request, slot_mask_t at_or_above);
    logic [2*DEPTH-1:0] unrolled;
    logic [2*DEPTH-1:0] seen;
    logic [2*DEPTH-1:0] first;
    unrolled = {request & ~at_or_above, request & at_or_above};
    seen = unrolled >> 1;
    for (int step = 1; step < 2 * DEPTH; step = 2 * step) begin
      seen = seen | (seen >> step);
    end
    first = unrolled & ~seen;
    return first[DEPTH-1:0] | first[2*DEPTH-1:DEPTH];
  endfunction

  // Second request in the order of first_upward. The prefix carries two
  // flags, at least one and at least two requests below each bit.
  function automatic slot_mask_t second_upward(slot_mask_t request, slot_mask_t at_or_above);
    logic [2*DEPTH-1:0] unrolled;
    logic [2*DEPTH-1:0] one_seen;
    logic [2*DEPTH-1:0] two_seen;
    logic [2*DEPTH-1:0] second;
    unrolled = {request & ~at_or_above, request & at_or_above};
    one_seen = unrolled << 1;
    two_seen = '0;
    for (int step = 1; step < 2 * DEPTH; step = 2 * step) begin
      two_seen = two_seen | (two_seen << step) | (one_seen & (one_seen << step));
      one_seen = one_seen | (one_seen << step);
    end
    second = unrolled & one_seen & ~two_seen;
    return second[DEPTH-1:0] | second[2*DEPTH-1:DEPTH];
  endfunction

  // Slots above a one-hot slot, by log-depth prefix OR
  function automatic slot_mask_t above(slot_mask_t one_hot);
    slot_mask_t seen;
    seen = one_hot << 1;
    for (int step = 1; step < DEPTH; step = 2 * step) begin
      seen = seen | (seen << step);
    end
    return seen;
  endfunction

  // --------------------------------------------------------------------------
  // Loop state
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][20:0] slot_entry;
  logic [DEPTH-1:0][7:0]  slot_grid_bank;
  logic [DEPTH-1:0][3:0]  slot_table_bank;
  slot_mask_t             slot_valid;
  slot_mask_t             slot_eligible;

  logic [POINTER_COPIES-1:0][DEPTH-1:0] pointer_mask;
  slot_mask_t             head_select;
  slot_mask_t             above_head;
  slot_mask_t             tail_select;
  slot_index_t            tail_index;
  logic [4:0]             span;
  logic                   head_picked;

  slot_mask_t             granted_a;
  slot_mask_t             granted_b;
  logic [7:0]             banks_last;
  logic [7:0]             banks_before;

  logic [1:0][4:0]        credits;
  logic [1:0][6:0]        in_flight;
  logic [1:0][5:0]        context_slot;
  logic [1:0]             lane_ready;

  // --------------------------------------------------------------------------
  // Pick A
  // --------------------------------------------------------------------------

  slot_mask_t eligible;
  slot_mask_t rotation_a;
  slot_mask_t pick_a;
  slot_mask_t pick_b;
  logic       picked_a;

  assign eligible   = slot_eligible;
  assign rotation_a = first_upward(eligible, pointer_mask[0]) & {DEPTH{lane_ready[0]}};
  assign picked_a   = lane_ready[0] && |eligible;

  assign oldest_valid    = !window_empty;
  assign oldest_eligible = |(head_select & eligible) & lane_ready[0];

  // rev B replaces pick A here, ahead of the select of pick B
  generate
    if (STARVATION_GUARD != 0) begin : guard
      logic [3:0] starvation_count;
      logic       force_oldest;

      assign force_oldest  = (starvation_count == 4'd15) & oldest_eligible;
      assign pick_a        = force_oldest ? head_select : rotation_a;

      always_ff @(posedge clk) begin
        if (reset) begin
          starvation_count <= '0;
        end else if (head_picked || !oldest_valid) begin
          starvation_count <= '0;
        end else if (oldest_eligible && starvation_count != 4'd15) begin
          starvation_count <= starvation_count + 4'd1;
        end
      end
    end else begin : no_guard
      assign pick_a = rotation_a;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Pick B
  // --------------------------------------------------------------------------

  // Pick B is searched once for every slot that pick A could take, in
  // parallel with pick A, and the grant of pick A then selects one result.
  // This keeps the bank lookup of pick A off the loop. A slot conflicts with
  // itself, so pick B never repeats pick A.
  logic [DEPTH-1:0][DEPTH-1:0] pair_conflict;
  logic [DEPTH-1:0][DEPTH-1:0] follow_pick;
  slot_mask_t                  follow_any;
  slot_mask_t                  lone_request;
  slot_mask_t                  lone_pick;
  logic                        picked_b;

  assign lone_request = eligible;
  assign lone_pick    = first_downward(lone_request, pointer_mask[0]);

  for (genvar first = 0; first < DEPTH; first++) begin : follow
    slot_mask_t follow_request;

    assign follow_request     = lone_request & ~pair_conflict[first];
    assign follow_pick[first] = first_downward(follow_request, pointer_mask[1 + first / FOLLOW_GROUP]);
    assign follow_any[first]  = |follow_request;
  end

  // Selects are written as reductions over a transposed array, because a
  // loop that accumulates into one variable synthesizes as a chain.
  logic [DEPTH-1:0][DEPTH-1:0] follow_by_slot;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int first = 0; first < DEPTH; first++) begin
        follow_by_slot[slot][first] = follow_pick[first][slot];
      end
      pick_b[slot] = lane_ready[1] && (|(pick_a & follow_by_slot[slot]) || (!picked_a && lone_pick[slot]));
    end
  end

  assign picked_b = lane_ready[1] && (|(pick_a & follow_any) || (!picked_a && |lone_request));

  // --------------------------------------------------------------------------
  // Head candidates
  // --------------------------------------------------------------------------

  // The new head is the old head, the second or third valid slot, or the old
  // tail. The distance of every slot to the new tail is formed from state
  // and the fill count, so that the selected slot gives the span directly.
  slot_mask_t                 after_head;
  slot_mask_t                 second_select;
  slot_mask_t                 third_select;
  logic                       second_valid;
  logic                       third_valid;
  logic [DEPTH-1:0][4:0]      distance_to_tail;
  logic [DEPTH-1:0][4:0]      distance_after_fill;
  logic [4:0][DEPTH-1:0]      distance_bit;
  logic [4:0]                 second_distance;
  logic [4:0]                 third_distance;
  slot_mask_t                 picks;

  assign after_head    = slot_valid & ~head_select;
  assign second_select = first_upward(after_head, above_head);
  assign third_select  = second_upward(after_head, above_head);
  assign second_valid  = |after_head;
  assign third_valid   = |(after_head & ~second_select);

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (int'(tail_index) >= slot) begin
        distance_to_tail[slot] = 5'(int'(tail_index) - slot);
      end else begin
        distance_to_tail[slot] = 5'(int'(tail_index) - slot + DEPTH);
      end
      distance_after_fill[slot] = distance_to_tail[slot] + 5'(fill_count);
    end
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        distance_bit[bit_index][slot] = distance_after_fill[slot][bit_index];
      end
      second_distance[bit_index] = |(distance_bit[bit_index] & second_select);
      third_distance[bit_index]  = |(distance_bit[bit_index] & third_select);
    end
  end

  // Whether pick B takes the head or the second slot is also known per
  // candidate of pick A.
  slot_mask_t follow_takes_head;
  slot_mask_t follow_takes_second;
  logic       second_picked;

  always_comb begin
    for (int first = 0; first < DEPTH; first++) begin
      follow_takes_head[first]   = |(follow_pick[first] & head_select);
      follow_takes_second[first] = |(follow_pick[first] & second_select);
    end
  end

  assign head_picked   = |(pick_a & head_select)
                      || (lane_ready[1] && (|(pick_a & follow_takes_head) || (!picked_a && |(lone_pick & head_select))));
  assign second_picked = |(pick_a & second_select)
                      || (lane_ready[1] && (|(pick_a & follow_takes_second) || (!picked_a && |(lone_pick & second_select))));
  assign picks         = pick_a | pick_b;

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  logic [3:0]             fill_take;
  logic [3:0]             fill_blocked;
  logic [3:0][7:0]        fill_grid_bank;
  logic [3:0][3:0]        fill_table_bank;
  logic [3:0][11:0]       fill_bank;
  logic [DEPTH-1:0][11:0] fill_bank_data;
  slot_mask_t             fill_write;
  logic [DEPTH-1:0][3:0]  fill_source;
  logic [DEPTH-1:0][20:0] fill_data;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      fill_take[entry] = fill_count > 3'(entry);
      for (int bank = 0; bank < 8; bank++) begin
        fill_grid_bank[entry][bank] = (fill_entry[entry][2:0] ^ fill_entry[entry][5:3]) == 3'(bank);
      end
      for (int bank = 0; bank < 4; bank++) begin
        fill_table_bank[entry][bank] = fill_entry[entry][12:11] == 2'(bank);
      end
      fill_blocked[entry] = |(banks_before & fill_grid_bank[entry]);
      fill_bank[entry]    = {fill_table_bank[entry], fill_grid_bank[entry]};
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int entry = 0; entry < 4; entry++) begin
        fill_source[slot][entry] = tail_select[(slot - entry + DEPTH) % DEPTH] & fill_take[entry];
      end
      fill_data[slot] = ((fill_entry[0] & {21{fill_source[slot][0]}}) | (fill_entry[1] & {21{fill_source[slot][1]}}))
                      | ((fill_entry[2] & {21{fill_source[slot][2]}}) | (fill_entry[3] & {21{fill_source[slot][3]}}));
      fill_bank_data[slot] = ((fill_bank[0] & {12{fill_source[slot][0]}}) | (fill_bank[1] & {12{fill_source[slot][1]}}))
                           | ((fill_bank[2] & {12{fill_source[slot][2]}}) | (fill_bank[3] & {12{fill_source[slot][3]}}));
      fill_write[slot] = |fill_source[slot];
    end
  end

  // --------------------------------------------------------------------------
  // Window slots
  // --------------------------------------------------------------------------

  // Slot contents change only on a fill, so each slot has its own gate.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : window_slot
    logic slot_clk;

    clock_gate entry_gate (
      .clk       (clk),
      .enable    (fill_write[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [20:0] stored_entry;
    logic [11:0] stored_bank;

    always_ff @(posedge slot_clk) begin
      stored_entry <= fill_data[slot];
      stored_bank  <= fill_bank_data[slot];
    end

    // both banks decoded on fill and kept one-hot for the pair conflicts
    assign slot_entry[slot]      = stored_entry;
    assign slot_grid_bank[slot]  = stored_bank[7:0];
    assign slot_table_bank[slot] = stored_bank[11:8];
  end

  // Eligibility is registered. A slot is blocked in the next cycle when its
  // grid bank was picked two cycles before this one.
  slot_mask_t valid_next;

  assign valid_next = (slot_valid & ~picks) | fill_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid    <= '0;
      slot_eligible <= '0;
    end else begin
      slot_valid <= valid_next;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (fill_write[slot]) begin
          slot_eligible[slot] <= !(|(fill_blocked & fill_source[slot]));
        end else begin
          slot_eligible[slot] <= valid_next[slot] && !(|(banks_before & slot_grid_bank[slot]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair conflicts
  // --------------------------------------------------------------------------

  // Two slots conflict when they share a grid bank or a position-table bank.
  // The conflicts are registered whenever a fill changes a slot, so no bank
  // compare is left in the pick loop. Each pair is held once.
  //
  // A fill rewrites the pairs of all four slots from the tail, whatever its
  // count, so that the fill count stays off this path. The slots past the
  // count are outside the window, because the walker reads a list word only
  // when four more slots are free, and their pairs are written again when
  // they are filled.
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  function automatic int pair_index(int low, int high);
    return high * (high - 1) / 2 + low;
  endfunction

  logic [DEPTH-1:0][3:0]  tail_offset;
  slot_mask_t             near_tail;
  logic [3:0][DEPTH-1:0]  entry_slot_conflict;
  logic [3:0][3:0]        entry_pair_conflict;
  logic [PAIRS-1:0]       conflict_next;
  logic [PAIRS-1:0]       conflict_stored;
  logic                   conflict_clk;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int entry = 0; entry < 4; entry++) begin
        tail_offset[slot][entry] = tail_select[(slot - entry + DEPTH) % DEPTH];
      end
      near_tail[slot] = |tail_offset[slot];
    end
    for (int entry = 0; entry < 4; entry++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        entry_slot_conflict[entry][slot] = |(fill_bank[entry] & {slot_table_bank[slot], slot_grid_bank[slot]});
      end
      for (int other = 0; other < 4; other++) begin
        entry_pair_conflict[entry][other] = |(fill_bank[entry] & fill_bank[other]);
      end
    end
  end

  always_comb begin
    for (int high = 1; high < DEPTH; high++) begin
      for (int low = 0; low < high; low++) begin
        logic both_new;
        logic low_new;
        logic high_new;
        both_new = 1'b0;
        low_new  = 1'b0;
        high_new = 1'b0;
        for (int low_entry = 0; low_entry < 4; low_entry++) begin
          for (int high_entry = 0; high_entry < 4; high_entry++) begin
            if ((high_entry - low_entry + DEPTH) % DEPTH == high - low) begin
              both_new = both_new | (tail_offset[low][low_entry] & entry_pair_conflict[low_entry][high_entry]);
            end
          end
          low_new  = low_new | (tail_offset[low][low_entry] & entry_slot_conflict[low_entry][high]);
          high_new = high_new | (tail_offset[high][low_entry] & entry_slot_conflict[low_entry][low]);
        end
        if (near_tail[low] && near_tail[high]) begin
          conflict_next[pair_index(low, high)] = both_new;
        end else if (near_tail[low]) begin
          conflict_next[pair_index(low, high)] = low_new;
        end else if (near_tail[high]) begin
          conflict_next[pair_index(low, high)] = high_new;
        end else begin
          conflict_next[pair_index(low, high)] = conflict_stored[pair_index(low, high)];
        end
      end
    end
  end

  clock_gate conflict_gate (
    .clk       (clk),
    .enable    (fill_count != 3'd0),
    .scan_en   (scan_en),
    .gated_clk (conflict_clk)
  );

  always_ff @(posedge conflict_clk) begin
    conflict_stored <= conflict_next;
  end

  always_comb begin
    for (int first = 0; first < DEPTH; first++) begin
      for (int second = 0; second < DEPTH; second++) begin
        if (first == second) begin
          pair_conflict[first][second] = 1'b1;
        end else if (first < second) begin
          pair_conflict[first][second] = conflict_stored[pair_index(first, second)];
        end else begin
          pair_conflict[first][second] = conflict_stored[pair_index(second, first)];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head, tail, span and pointer
  // --------------------------------------------------------------------------

  logic [4:0] span_head;
  logic [4:0] span_second;
  logic [4:0] span_third;
  logic [4:0] span_none;

  assign span_head   = span + 5'(fill_count);
  assign span_second = second_distance;
  assign span_third  = third_distance;
  assign span_none   = 5'(fill_count);

  slot_mask_t tail_moved;

  always_comb begin
    case (fill_count)
      3'd1:    tail_moved = {tail_select[DEPTH-2:0], tail_select[DEPTH-1]};
      3'd2:    tail_moved = {tail_select[DEPTH-3:0], tail_select[DEPTH-1:DEPTH-2]};
      3'd3:    tail_moved = {tail_select[DEPTH-4:0], tail_select[DEPTH-1:DEPTH-3]};
      3'd4:    tail_moved = {tail_select[DEPTH-5:0], tail_select[DEPTH-1:DEPTH-4]};
      default: tail_moved = tail_select;
    endcase
  end

  // The head, its thermometer and the span follow from two late flags,
  // whether the picks took the head and whether they took the second valid
  // slot. An empty window has span 0 and head equal to tail, so it needs no
  // case of its own.
  slot_mask_t later_select;
  slot_mask_t last_select;
  slot_mask_t above_later;
  slot_mask_t above_last;
  logic [4:0] span_later;
  logic [4:0] span_last;
  logic       later_valid;

  assign later_select = second_valid ? second_select : tail_select;
  assign span_later   = second_valid ? span_second : span_none;
  assign last_select  = third_valid ? third_select : tail_select;
  assign span_last    = third_valid ? span_third : span_none;
  assign later_valid  = second_picked ? third_valid : second_valid;
  assign above_later  = above(later_select);
  assign above_last   = above(last_select);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_select  <= slot_mask_t'(1);
      above_head   <= slot_mask_t'(~1);
      tail_select  <= slot_mask_t'(1);
      tail_index   <= '0;
      span         <= '0;
      window_empty <= 1'b1;
    end else begin
      if (!head_picked) begin
        span <= span_head;
      end else if (!second_picked) begin
        head_select <= later_select;
        above_head  <= above_later;
        span        <= span_later;
      end else begin
        head_select <= last_select;
        above_head  <= above_last;
        span        <= span_last;
      end
      window_empty <= (head_picked ? !later_valid : window_empty) && fill_count == 3'd0;
      tail_select  <= tail_moved;
      if (int'(tail_index) + int'(fill_count) >= DEPTH) begin
        tail_index <= slot_index_t'(int'(tail_index) + int'(fill_count) - DEPTH);
      end else begin
        tail_index <= slot_index_t'(int'(tail_index) + int'(fill_count));
      end
    end
  end

  assign window_span = span;

  // The pointer is held in equal copies, one for pick A and one for each
  // group of pick B searches, because a single copy drives every search and
  // its buffer tree starts the longest path of the loop.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < POINTER_COPIES; copy++) begin
      if (reset || sweep_start) begin
        pointer_mask[copy] <= '1;
      end else if (pointer_mask[copy][DEPTH-2]) begin
        pointer_mask[copy] <= pointer_mask[copy] << 1;
      end else begin
        pointer_mask[copy] <= '1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank history
  // --------------------------------------------------------------------------

  // The banks of the last cycle's picks are read from the granted slots,
  // which no fill can overwrite in the cycle of their pick.
  logic [7:0][DEPTH-1:0] slots_in_bank;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        slots_in_bank[bank][slot] = slot_grid_bank[slot][bank];
      end
      banks_last[bank] = |(slots_in_bank[bank] & (granted_a | granted_b));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      banks_before <= '0;
    end else begin
      banks_before <= banks_last;
    end
  end

  // --------------------------------------------------------------------------
  // Credits and contexts
  // --------------------------------------------------------------------------

  logic [1:0]      lane_picked;
  logic [1:0]      credit_left;
  logic [1:0]      room_left;
  logic [1:0]      lane_idle_next;
  logic [1:0][4:0] credits_kept;
  logic [1:0][4:0] credits_taken;
  logic [1:0][6:0] in_flight_kept;
  logic [1:0][6:0] in_flight_taken;

  assign lane_picked = {picked_b, picked_a};

  // The ready flags are written in closed form so that a pick reaches them
  // through one gate rather than through the counters. Both counter values
  // are formed ahead of the pick, which then selects one.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      credits_kept[lane]    = credits[lane] + 5'(credit_return[lane]);
      credits_taken[lane]   = credits[lane] - 5'(!credit_return[lane]);
      in_flight_kept[lane]  = in_flight[lane] - 7'(context_release[lane]);
      in_flight_taken[lane] = in_flight[lane] + 7'(!context_release[lane]);
      credit_left[lane] = credit_return[lane] || credits[lane] > 5'd1 || (credits[lane] == 5'd1 && !lane_picked[lane]);
      room_left[lane]   = context_release[lane] || in_flight[lane] < 7'd63 || (in_flight[lane] == 7'd63 && !lane_picked[lane]);
      if (lane_picked[lane]) begin
        lane_idle_next[lane] = in_flight[lane] == 7'd0 && context_release[lane];
      end else begin
        lane_idle_next[lane] = in_flight[lane] == 7'd0 || (in_flight[lane] == 7'd1 && context_release[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits       <= {5'd16, 5'd16};
      in_flight     <= '0;
      lane_ready    <= 2'b11;
      contexts_idle <= 1'b1;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_picked[lane]) begin
          credits[lane]   <= credits_taken[lane];
          in_flight[lane] <= in_flight_taken[lane];
        end else begin
          credits[lane]   <= credits_kept[lane];
          in_flight[lane] <= in_flight_kept[lane];
        end
      end
      lane_ready    <= credit_left & room_left;
      contexts_idle <= &lane_idle_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || sweep_start) begin
      context_slot <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_picked[lane]) begin
          context_slot[lane] <= context_slot[lane] + 6'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pick registers
  // --------------------------------------------------------------------------

  // The grants are registered one-hot and the entries are selected from the
  // slots in the next cycle, which keeps the entry select off the pick loop.
  // A granted slot holds its entry through that cycle, because a fill only
  // writes slots outside the span.
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= '0;
      granted_a  <= '0;
      granted_b  <= '0;
    end else begin
      pick_valid <= lane_picked;
      granted_a  <= pick_a;
      granted_b  <= pick_b;
    end
  end

  always_ff @(posedge clk) begin
    pick_slot <= context_slot;
  end

  logic [20:0][DEPTH-1:0] entry_bit;

  always_comb begin
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        entry_bit[bit_index][slot] = slot_entry[slot][bit_index];
      end
      pick_entry[0][bit_index] = |(entry_bit[bit_index] & granted_a);
      pick_entry[1][bit_index] = |(entry_bit[bit_index] & granted_b);
    end
  end

endmodule
