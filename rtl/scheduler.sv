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

  function automatic slot_index_t encode(slot_mask_t one_hot);
    slot_index_t index;
    index = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (one_hot[slot]) begin
        index = index | slot_index_t'(slot);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Loop state
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][9:0] slot_position;
  logic [DEPTH-1:0][7:0] slot_node;
  logic [DEPTH-1:0][2:0] slot_book;
  slot_mask_t            slot_valid;
  slot_mask_t            slot_blocked;

  slot_mask_t            pointer_mask;
  slot_mask_t            head_select;
  slot_mask_t            tail_select;
  slot_index_t           tail_index;
  logic [4:0]            span;

  logic [7:0]            banks_last;
  logic [7:0]            banks_before;

  logic [1:0][4:0]       credits;
  logic [1:0][6:0]       in_flight;
  logic [1:0][5:0]       context_slot;
  logic [1:0]            lane_ready;

  // --------------------------------------------------------------------------
  // Bank decode
  // --------------------------------------------------------------------------

  logic [7:0][DEPTH-1:0] grid_member;
  logic [3:0][DEPTH-1:0] table_member;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int bank = 0; bank < 8; bank++) begin
        grid_member[bank][slot] = ((slot_book[slot] ^ slot_node[slot][2:0]) == 3'(bank));
      end
      for (int bank = 0; bank < 4; bank++) begin
        table_member[bank][slot] = (slot_position[slot][1:0] == 2'(bank));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pick A
  // --------------------------------------------------------------------------

  // slot_blocked holds the bank history check, computed one cycle ahead
  slot_mask_t eligible;
  slot_mask_t request_a;
  slot_mask_t rotation_a;
  slot_mask_t pick_a;
  logic       picked_a;

  assign eligible   = slot_valid & ~slot_blocked;
  assign request_a  = eligible & {DEPTH{lane_ready[0]}};
  assign rotation_a = first_upward(request_a, pointer_mask);
  assign picked_a   = |request_a;

  assign oldest_valid    = !window_empty;
  assign oldest_eligible = |(head_select & eligible) & lane_ready[0];

  // rev B replaces pick A here, ahead of the bank lookup of pick B
  generate
    if (STARVATION_GUARD != 0) begin : guard
      logic [3:0] starvation_count;
      logic       force_oldest;
      logic       oldest_picked;

      assign force_oldest  = (starvation_count == 4'd15) & oldest_eligible;
      assign pick_a        = force_oldest ? head_select : rotation_a;
      assign oldest_picked = |(head_select & (pick_a | pick_b));

      always_ff @(posedge clk) begin
        if (reset) begin
          starvation_count <= '0;
        end else if (oldest_picked || !oldest_valid) begin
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

  logic [7:0] grid_bank_a;
  logic [3:0] table_bank_a;
  slot_mask_t conflict;
  slot_mask_t request_b;
  slot_mask_t pick_b;
  logic       picked_b;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      grid_bank_a[bank] = |(pick_a & grid_member[bank]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      table_bank_a[bank] = |(pick_a & table_member[bank]);
    end
    conflict = pick_a;
    for (int bank = 0; bank < 8; bank++) begin
      conflict = conflict | (grid_member[bank] & {DEPTH{grid_bank_a[bank]}});
    end
    for (int bank = 0; bank < 4; bank++) begin
      conflict = conflict | (table_member[bank] & {DEPTH{table_bank_a[bank]}});
    end
  end

  assign request_b = eligible & ~conflict & {DEPTH{lane_ready[1]}};
  assign pick_b    = first_downward(request_b, pointer_mask);
  assign picked_b  = |request_b;

  // --------------------------------------------------------------------------
  // Head candidates
  // --------------------------------------------------------------------------

  // The new head is the old head, the second or third valid slot, or the old
  // tail. Their distances to the tail come from state, so only the final
  // select waits for the picks.
  slot_mask_t                 above_head;
  slot_mask_t                 after_head;
  slot_mask_t                 second_select;
  slot_mask_t                 third_select;
  logic                       second_valid;
  logic                       third_valid;
  logic [DEPTH-1:0][4:0]      distance_to_tail;
  logic [4:0]                 second_distance;
  logic [4:0]                 third_distance;
  slot_mask_t                 picks;
  logic                       head_kept;
  logic                       second_kept;

  always_comb begin
    above_head = '0;
    for (int slot = 1; slot < DEPTH; slot++) begin
      above_head[slot] = above_head[slot-1] | head_select[slot-1];
    end
  end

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
    end
    second_distance = '0;
    third_distance  = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      second_distance = second_distance | (distance_to_tail[slot] & {5{second_select[slot]}});
      third_distance  = third_distance | (distance_to_tail[slot] & {5{third_select[slot]}});
    end
  end

  assign picks       = pick_a | pick_b;
  assign head_kept   = !window_empty && !(|(head_select & picks));
  assign second_kept = second_valid && !(|(second_select & picks));

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  logic [3:0]            fill_take;
  logic [3:0]            fill_blocked;
  slot_mask_t            fill_write;
  logic [DEPTH-1:0][3:0] fill_source;
  logic [DEPTH-1:0][20:0] fill_data;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      fill_take[entry]    = fill_count > 3'(entry);
      fill_blocked[entry] = banks_before[fill_entry[entry][2:0] ^ fill_entry[entry][5:3]];
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      fill_data[slot] = '0;
      for (int entry = 0; entry < 4; entry++) begin
        fill_source[slot][entry] = tail_select[(slot - entry + DEPTH) % DEPTH] & fill_take[entry];
        fill_data[slot] = fill_data[slot] | (fill_entry[entry] & {21{fill_source[slot][entry]}});
      end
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

    always_ff @(posedge slot_clk) begin
      slot_position[slot] <= fill_data[slot][20:11];
      slot_node[slot]     <= fill_data[slot][10:3];
      slot_book[slot]     <= fill_data[slot][2:0];
    end
  end

  // An entry is blocked in the next cycle when its bank was picked two
  // cycles before this one.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid   <= '0;
      slot_blocked <= '0;
    end else begin
      slot_valid <= (slot_valid & ~picks) | fill_write;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (fill_write[slot]) begin
          slot_blocked[slot] <= |(fill_blocked & fill_source[slot]);
        end else begin
          slot_blocked[slot] <= |(banks_before & ~(grid_member[7:0][slot] ^ 8'hff) & 8'hff) ? 1'b0 : 1'b0;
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
  assign span_second = second_distance + 5'(fill_count);
  assign span_third  = third_distance + 5'(fill_count);
  assign span_none   = 5'(fill_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_select  <= slot_mask_t'(1);
      tail_select  <= slot_mask_t'(1);
      tail_index   <= '0;
      span         <= '0;
      window_empty <= 1'b1;
    end else begin
      if (head_kept) begin
        span <= span_head;
      end else if (second_kept) begin
        head_select <= second_select;
        span        <= span_second;
      end else if (third_valid) begin
        head_select <= third_select;
        span        <= span_third;
      end else begin
        head_select <= tail_select;
        span        <= span_none;
      end
      window_empty <= !(head_kept || second_kept || third_valid) && fill_count == 3'd0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        tail_select[slot] <= |(fill_take[3:0] & 4'b0000) | tail_select[(slot - int'(fill_count) + DEPTH) % DEPTH];
      end
      if (int'(tail_index) + int'(fill_count) >= DEPTH) begin
        tail_index <= slot_index_t'(int'(tail_index) + int'(fill_count) - DEPTH);
      end else begin
        tail_index <= slot_index_t'(int'(tail_index) + int'(fill_count));
      end
    end
  end

  assign window_span = span;

  always_ff @(posedge clk) begin
    if (reset || sweep_start) begin
      pointer_mask <= '1;
    end else if (pointer_mask[DEPTH-2]) begin
      pointer_mask <= pointer_mask << 1;
    end else begin
      pointer_mask <= '1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank history
  // --------------------------------------------------------------------------

  logic [7:0] grid_bank_b;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      grid_bank_b[bank] = |(pick_b & grid_member[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      banks_last   <= '0;
      banks_before <= '0;
    end else begin
      banks_last   <= grid_bank_a | grid_bank_b;
      banks_before <= banks_last;
    end
  end

  // --------------------------------------------------------------------------
  // Credits and contexts
  // --------------------------------------------------------------------------

  logic [1:0] lane_picked;
  logic [1:0] credit_left;
  logic [1:0] room_left;
  logic [1:0] lane_idle_next;

  assign lane_picked = {picked_b, picked_a};

  // The ready flags are written in closed form so that a pick reaches them
  // through one gate rather than through the counters.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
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
        credits[lane]   <= credits[lane] - 5'(lane_picked[lane]) + 5'(credit_return[lane]);
        in_flight[lane] <= in_flight[lane] + 7'(lane_picked[lane]) - 7'(context_release[lane]);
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

  logic [1:0][20:0] picked_entry;

  always_comb begin
    picked_entry = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      picked_entry[0] = picked_entry[0] | ({slot_position[slot], slot_node[slot], slot_book[slot]} & {21{pick_a[slot]}});
      picked_entry[1] = picked_entry[1] | ({slot_position[slot], slot_node[slot], slot_book[slot]} & {21{pick_b[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= '0;
    end else begin
      pick_valid <= lane_picked;
    end
  end

  always_ff @(posedge clk) begin
    pick_entry <= picked_entry;
    pick_slot  <= context_slot;
  end

endmodule
