// ============================================================================
// difference_lane.sv    price difference times scale into fixed point
// ============================================================================

module difference_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        context_write_valid,
  input  logic [5:0]  context_write_slot,
  input  logic [63:0] context_write_data,

  input  logic        pricer_result_valid,
  input  logic [31:0] pricer_result_price,
  input  logic [16:0] pricer_result_tag,

  output logic        context_release,
  output logic        lane_idle,

  output logic        update_valid,
  output logic [2:0]  update_bank,
  output logic [7:0]  update_address,
  output logic [47:0] update_value,
  output logic        update_increment,

  output logic        flag_nan,
  output logic        flag_infinity,
  output logic        flag_saturated
);

  // ==========================================================================
  // Result port register (t+51)
  // ==========================================================================

  logic        result_valid;
  logic [31:0] result_price;
  logic [16:0] result_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= pricer_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_price <= pricer_result_price;
    result_tag   <= pricer_result_tag;
  end

  assign context_release = result_valid;

  // ==========================================================================
  // Context register file
  // ==========================================================================

  logic [63:0] context_data;

  regfile_64x64 context_memory (
    .clk           (clk),
    .write_enable  (context_write_valid),
    .write_address (context_write_slot),
    .write_data    (context_write_data),
    .read_enable   (result_valid),
    .read_address  (result_tag[5:0]),
    .read_data     (context_data)
  );

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

  logic unpack_valid;
  logic operand_valid;
  logic align_valid;
  logic normal_valid;
  logic difference_valid;
  logic tree_valid;
  logic product_valid;
  logic window_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      unpack_valid     <= 1'b0;
      operand_valid    <= 1'b0;
      align_valid      <= 1'b0;
      normal_valid     <= 1'b0;
      difference_valid <= 1'b0;
      tree_valid       <= 1'b0;
      product_valid    <= 1'b0;
      window_valid     <= 1'b0;
      update_valid     <= 1'b0;
    end else begin
      unpack_valid     <= result_valid;
      operand_valid    <= unpack_valid;
      align_valid      <= operand_valid;
      normal_valid     <= align_valid;
      difference_valid <= normal_valid;
      tree_valid       <= difference_valid;
      product_valid    <= tree_valid;
      window_valid     <= product_valid;
      update_valid     <= window_valid;
    end
  end

  assign lane_idle = !(result_valid || unpack_valid || operand_valid || align_valid || normal_valid
                       || difference_valid || tree_valid || product_valid || window_valid || update_valid);

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  logic unpack_clk;
  logic operand_clk;
  logic align_clk;
  logic normal_clk;
  logic difference_clk;
  logic tree_clk;
  logic product_clk;
  logic window_clk;
  logic update_clk;

  clock_gate unpack_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (unpack_clk)
  );

  clock_gate operand_gate (
    .clk       (clk),
    .enable    (unpack_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  clock_gate align_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  clock_gate normal_gate (
    .clk       (clk),
    .enable    (align_valid),
    .scan_en   (scan_en),
    .gated_clk (normal_clk)
  );

  clock_gate difference_gate (
    .clk       (clk),
    .enable    (normal_valid),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  clock_gate tree_gate (
    .clk       (clk),
    .enable    (difference_valid),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  clock_gate product_gate (
    .clk       (clk),
    .enable    (tree_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate window_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  clock_gate update_gate (
    .clk       (clk),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  // ==========================================================================
  // t+52: price unpack, grid address
  // ==========================================================================

  // Denormal operands are flushed here by a zero mantissa, so every later
  // stage sees a zero as exponent 0 and mantissa 0.
  logic        unpack_price_sign;
  logic [7:0]  unpack_price_exponent;
  logic [23:0] unpack_price_mantissa;
  logic        unpack_price_nan;
  logic        unpack_price_infinity;
  logic [2:0]  unpack_bank;
  logic [7:0]  unpack_address;

  logic [7:0]  result_node;
  logic [2:0]  result_book;

  assign result_node = result_tag[16:9];
  assign result_book = result_tag[8:6];

  always_ff @(posedge unpack_clk) begin
    unpack_price_sign     <= result_price[31];
    unpack_price_exponent <= result_price[30:23];
    unpack_price_mantissa <= {result_price[30:23] != 8'd0, result_price[22:0] & {23{result_price[30:23] != 8'd0}}};
    unpack_price_nan      <= result_price[30:23] == 8'hFF && result_price[22:0] != 23'd0;
    unpack_price_infinity <= result_price[30:23] == 8'hFF && result_price[22:0] == 23'd0;
    unpack_bank           <= result_book ^ result_node[2:0];
    unpack_address        <= {result_book, result_node[7:3]};
  end

  // ==========================================================================
  // t+53: context data from the register file
  // ==========================================================================

  logic [31:0] context_base;
  logic [31:0] context_scale;

  assign context_base  = context_data[31:0];
  assign context_scale = context_data[63:32];

  logic        operand_price_sign;
  logic [7:0]  operand_price_exponent;
  logic [23:0] operand_price_mantissa;
  logic        operand_price_nan;
  logic        operand_price_infinity;
  logic        operand_base_sign;
  logic [7:0]  operand_base_exponent;
  logic [23:0] operand_base_mantissa;
  logic        operand_base_nan;
  logic        operand_base_infinity;
  logic        operand_scale_sign;
  logic [7:0]  operand_scale_exponent;
  logic [23:0] operand_scale_mantissa;
  logic        operand_scale_nan;
  logic        operand_scale_infinity;
  logic        operand_scale_zero;
  logic [2:0]  operand_bank;
  logic [7:0]  operand_address;

  // The exponent compare and difference of t+54 are formed here, behind the
  // register file, so that the alignment shifter starts from registers.
  logic [22:0] context_base_fraction;
  logic        context_exponent_larger;
  logic        operand_price_larger;
  logic        operand_exponent_larger;
  logic        operand_exponents_equal;
  logic [7:0]  operand_exponent_difference;

  always_comb begin
    context_base_fraction   = context_base[22:0] & {23{context_base[30:23] != 8'd0}};
    context_exponent_larger = unpack_price_exponent >= context_base[30:23];
  end

  always_ff @(posedge operand_clk) begin
    operand_price_larger        <= {unpack_price_exponent, unpack_price_mantissa[22:0]}
                                   >= {context_base[30:23], context_base_fraction};
    operand_exponent_larger     <= context_exponent_larger;
    operand_exponents_equal     <= unpack_price_exponent == context_base[30:23];
    if (context_exponent_larger) begin
      operand_exponent_difference <= unpack_price_exponent - context_base[30:23];
    end else begin
      operand_exponent_difference <= context_base[30:23] - unpack_price_exponent;
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_price_sign     <= unpack_price_sign;
    operand_price_exponent <= unpack_price_exponent;
    operand_price_mantissa <= unpack_price_mantissa;
    operand_price_nan      <= unpack_price_nan;
    operand_price_infinity <= unpack_price_infinity;
    operand_base_sign      <= context_base[31];
    operand_base_exponent  <= context_base[30:23];
    operand_base_mantissa  <= {context_base[30:23] != 8'd0, context_base_fraction};
    operand_base_nan       <= context_base[30:23] == 8'hFF && context_base[22:0] != 23'd0;
    operand_base_infinity  <= context_base[30:23] == 8'hFF && context_base[22:0] == 23'd0;
    operand_scale_sign     <= context_scale[31];
    operand_scale_exponent <= context_scale[30:23];
    operand_scale_mantissa <= {context_scale[30:23] != 8'd0, context_scale[22:0] & {23{context_scale[30:23] != 8'd0}}};
    operand_scale_nan      <= context_scale[30:23] == 8'hFF && context_scale[22:0] != 23'd0;
    operand_scale_infinity <= context_scale[30:23] == 8'hFF && context_scale[22:0] == 23'd0;
    operand_scale_zero     <= context_scale[30:23] == 8'd0;
    operand_bank           <= unpack_bank;
    operand_address        <= unpack_address;
  end

  // ==========================================================================
  // t+54: magnitude compare, swap and alignment
  // ==========================================================================

  // d = price - base is formed as price + (-base) on magnitudes. The
  // shifter is steered by the exponents alone, and the full compare only
  // swaps the operands when the exponents are equal.
  logic [7:0]  large_exponent;
  logic [23:0] large_mantissa;
  logic [23:0] shifted_mantissa;
  logic [26:0] small_extended;
  logic [26:0] small_shifted;
  logic [26:0] shifted_out_mask;
  logic        small_sticky;
  logic [26:0] small_aligned;
  logic        subtract;

  always_comb begin
    if (operand_exponent_larger) begin
      large_exponent   = operand_price_exponent;
      shifted_mantissa = operand_base_mantissa;
    end else begin
      large_exponent   = operand_base_exponent;
      shifted_mantissa = operand_price_mantissa;
    end
    large_mantissa = operand_price_larger ? operand_price_mantissa : operand_base_mantissa;

    small_extended   = {shifted_mantissa, 3'b000};
    small_shifted    = small_extended >> operand_exponent_difference[4:0];
    shifted_out_mask = ~(27'h7FF_FFFF << operand_exponent_difference[4:0]);
    small_sticky     = (small_extended & shifted_out_mask) != 27'd0;

    if (operand_exponents_equal && !operand_price_larger) begin
      small_aligned = {operand_price_mantissa, 3'b000};
    end else if (operand_exponent_difference >= 8'd27) begin
      small_aligned = {26'd0, shifted_mantissa != 24'd0};
    end else begin
      small_aligned = {small_shifted[26:1], small_shifted[0] | small_sticky};
    end

    subtract = operand_price_sign == operand_base_sign;
  end

  logic        align_subtract;
  logic        align_sign;
  logic [7:0]  align_exponent;
  logic [23:0] align_large;
  logic [27:0] align_small;
  logic        align_nan;
  logic        align_infinity;
  logic        align_infinity_sign;
  logic        align_scale_sign;
  logic [7:0]  align_scale_exponent;
  logic [23:0] align_scale_mantissa;
  logic        align_scale_nan;
  logic        align_scale_infinity;
  logic        align_scale_zero;
  logic [2:0]  align_bank;
  logic [7:0]  align_address;

  always_ff @(posedge align_clk) begin
    align_subtract       <= subtract;
    align_sign           <= operand_price_larger ? operand_price_sign : !operand_base_sign;
    align_exponent       <= large_exponent;
    align_large          <= large_mantissa;
    align_small          <= {1'b0, small_aligned} ^ {28{subtract}};
    align_nan            <= operand_price_nan || operand_base_nan
                            || (operand_price_infinity && operand_base_infinity
                                && operand_price_sign == operand_base_sign);
    align_infinity       <= !operand_price_nan && !operand_base_nan
                            && (operand_price_infinity != operand_base_infinity
                                || operand_price_sign != operand_base_sign)
                            && (operand_price_infinity || operand_base_infinity);
    align_infinity_sign  <= operand_price_infinity ? operand_price_sign : !operand_base_sign;
    align_scale_sign     <= operand_scale_sign;
    align_scale_exponent <= operand_scale_exponent;
    align_scale_mantissa <= operand_scale_mantissa;
    align_scale_nan      <= operand_scale_nan;
    align_scale_infinity <= operand_scale_infinity;
    align_scale_zero     <= operand_scale_zero;
    align_bank           <= operand_bank;
    align_address        <= operand_address;
  end

  // ==========================================================================
  // t+55: mantissa add or subtract, leading zero count
  // ==========================================================================

  // Leading zero count as a tree of pairs, because a priority chain over
  // 27 bits does not fit the cycle after the adder.
  function automatic logic [4:0] count_leading_zeros(logic [31:0] value);
    logic [4:0] count [6][32];
    logic       empty [6][32];
    for (int i = 0; i < 32; i++) begin
      count[0][i] = 5'd0;
      empty[0][i] = !value[31 - i];
    end
    for (int l = 0; l < 5; l++) begin
      for (int i = 0; i < (32 >> (l + 1)); i++) begin
        empty[l + 1][i] = empty[l][2 * i] && empty[l][2 * i + 1];
        count[l + 1][i] = empty[l][2 * i] ? count[l][2 * i + 1] | 5'(1 << l) : count[l][2 * i];
      end
    end
    return count[5][0];
  endfunction

  logic [27:0] mantissa_sum;
  logic [4:0]  leading_zeros;
  logic [26:0] sum_unshifted;
  logic [4:0]  sum_shift;
  logic [9:0]  sum_exponent;

  // align_small is complemented for a subtract, and the carry-in rides on a
  // low bit appended to both operands, so that the add has two operands.
  logic [28:0] mantissa_total;

  always_comb begin
    mantissa_total = {1'b0, align_large, 3'b000, 1'b1} + {align_small, align_subtract};
    mantissa_sum   = mantissa_total[28:1];

    leading_zeros = count_leading_zeros({mantissa_sum[26:0], 5'b11111});

    if (mantissa_sum[27]) begin
      sum_unshifted = {mantissa_sum[27:2], mantissa_sum[1] | mantissa_sum[0]};
      sum_shift     = 5'd0;
      sum_exponent  = {2'b00, align_exponent} + 10'd1;
    end else begin
      sum_unshifted = mantissa_sum[26:0];
      sum_shift     = leading_zeros;
      sum_exponent  = {2'b00, align_exponent};
    end
  end

  logic        normal_sign;
  logic [26:0] normal_unshifted;
  logic [4:0]  normal_shift;
  logic [9:0]  normal_exponent;
  logic        normal_zero;
  logic        normal_nan;
  logic        normal_infinity;
  logic        normal_infinity_sign;
  logic        normal_scale_sign;
  logic [7:0]  normal_scale_exponent;
  logic [23:0] normal_scale_mantissa;
  logic        normal_scale_nan;
  logic        normal_scale_infinity;
  logic        normal_scale_zero;
  logic [2:0]  normal_bank;
  logic [7:0]  normal_address;

  always_ff @(posedge normal_clk) begin
    normal_sign           <= align_sign;
    normal_unshifted      <= sum_unshifted;
    normal_shift          <= sum_shift;
    normal_exponent       <= sum_exponent;
    normal_zero           <= mantissa_sum == 28'd0;
    normal_nan            <= align_nan;
    normal_infinity       <= align_infinity;
    normal_infinity_sign  <= align_infinity_sign;
    normal_scale_sign     <= align_scale_sign;
    normal_scale_exponent <= align_scale_exponent;
    normal_scale_mantissa <= align_scale_mantissa;
    normal_scale_nan      <= align_scale_nan;
    normal_scale_infinity <= align_scale_infinity;
    normal_scale_zero     <= align_scale_zero;
    normal_bank           <= align_bank;
    normal_address        <= align_address;
  end

  // ==========================================================================
  // t+56: normalization and rounding of d
  // ==========================================================================

  logic [26:0] normal_mantissa;
  logic [9:0]  difference_exponent;
  logic [23:0] difference_truncated;
  logic        round_increment;
  logic        difference_overflow;
  logic        difference_zero;
  logic        difference_infinity;
  logic        difference_sign;
  logic        product_nan;
  logic        product_infinity;
  logic        product_zero;
  logic [10:0] product_shift;

  always_comb begin
    normal_mantissa      = normal_unshifted << normal_shift;
    difference_exponent  = normal_exponent - {5'd0, normal_shift};
    difference_truncated = normal_mantissa[26:3];
    round_increment      = normal_mantissa[2] && (normal_mantissa[3] || normal_mantissa[1] || normal_mantissa[0]);

    // A difference below 2^-126 is exact, so it never rounds up into the
    // normal range and is flushed here as a denormal d.
    difference_overflow  = $signed(difference_exponent) >= 10'sd255
                           || (difference_exponent == 10'd254 && difference_truncated == 24'hFF_FFFF
                               && round_increment);
    difference_zero      = !normal_nan && !normal_infinity
                           && (normal_zero || $signed(difference_exponent) <= 10'sd0);
    difference_infinity  = normal_infinity
                           || (!normal_nan && !normal_zero && difference_overflow);
    difference_sign      = normal_infinity ? normal_infinity_sign : normal_sign;

    product_nan          = normal_nan || normal_scale_nan
                           || (difference_infinity && normal_scale_zero)
                           || (normal_scale_infinity && difference_zero);
    product_infinity     = difference_infinity || normal_scale_infinity;
    product_zero         = difference_zero || normal_scale_zero;

    // The product is P x 2^(1 - shift) in units of 2^-16, with P the
    // 48-bit mantissa product.
    product_shift        = 11'd285 - {difference_exponent[9], difference_exponent} - {3'd0, normal_scale_exponent};
  end

  logic [23:0] difference_mantissa;
  logic        difference_round;
  logic [23:0] difference_scale_mantissa;
  logic        difference_product_sign;
  logic        difference_nan;
  logic        difference_product_infinity;
  logic        difference_infinity_seen;
  logic        difference_product_zero;
  logic [10:0] difference_shift;
  logic [2:0]  difference_bank;
  logic [7:0]  difference_address;

  always_ff @(posedge difference_clk) begin
    difference_mantissa         <= difference_truncated;
    difference_round            <= round_increment;
    difference_scale_mantissa   <= normal_scale_mantissa;
    difference_product_sign     <= difference_sign ^ normal_scale_sign;
    difference_nan              <= product_nan;
    difference_product_infinity <= product_infinity;
    difference_infinity_seen    <= (difference_infinity || normal_scale_infinity) && !product_nan;
    difference_product_zero     <= product_zero;
    difference_shift            <= product_shift;
    difference_bank             <= normal_bank;
    difference_address          <= normal_address;
  end

  // ==========================================================================
  // t+57: partial product tree
  // ==========================================================================

  // Rows of the mantissa product, with the rounding increment of d as the
  // last row, so that d needs no carry before the multiply.
  localparam int ROWS = 25;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int LEVELS = 6;
  localparam int TREE_ROWS = rows_after(LEVELS);

  logic [47:0] partial [LEVELS + 1][ROWS];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int l = 0; l <= LEVELS; l++) begin
        partial[l][r] = 48'd0;
      end
    end

    for (int r = 0; r < 24; r++) begin
      partial[0][r] = difference_mantissa[r] ? ({24'd0, difference_scale_mantissa} << r) : 48'd0;
    end
    partial[0][24] = difference_round ? {24'd0, difference_scale_mantissa} : 48'd0;

    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < rows_after(l) / 3; g++) begin
        partial[l + 1][2 * g]     = partial[l][3 * g] ^ partial[l][3 * g + 1] ^ partial[l][3 * g + 2];
        partial[l + 1][2 * g + 1] = ((partial[l][3 * g] & partial[l][3 * g + 1])
                                     | (partial[l][3 * g] & partial[l][3 * g + 2])
                                     | (partial[l][3 * g + 1] & partial[l][3 * g + 2])) << 1;
      end
      for (int r = 0; r < rows_after(l) % 3; r++) begin
        partial[l + 1][2 * (rows_after(l) / 3) + r] = partial[l][3 * (rows_after(l) / 3) + r];
      end
    end
  end

  logic [47:0] tree_rows [TREE_ROWS];
  logic        tree_sign;
  logic        tree_nan;
  logic        tree_infinity;
  logic        tree_infinity_seen;
  logic        tree_zero;
  logic [10:0] tree_shift;
  logic [2:0]  tree_bank;
  logic [7:0]  tree_address;

  always_ff @(posedge tree_clk) begin
    for (int r = 0; r < TREE_ROWS; r++) begin
      tree_rows[r] <= partial[LEVELS][r];
    end
    tree_sign          <= difference_product_sign;
    tree_nan           <= difference_nan;
    tree_infinity      <= difference_product_infinity;
    tree_infinity_seen <= difference_infinity_seen;
    tree_zero          <= difference_product_zero;
    tree_shift         <= difference_shift;
    tree_bank          <= difference_bank;
    tree_address       <= difference_address;
  end

  // ==========================================================================
  // t+58: last tree level and mantissa product
  // ==========================================================================

  logic [47:0] final_sum;
  logic [47:0] final_carry;

  always_comb begin
    final_sum   = tree_rows[0] ^ tree_rows[1] ^ tree_rows[2];
    final_carry = ((tree_rows[0] & tree_rows[1]) | (tree_rows[0] & tree_rows[2])
                   | (tree_rows[1] & tree_rows[2])) << 1;
  end

  // Bits of the doubled product below the guard bit, decoded a cycle ahead
  // so that the sticky bit does not wait for the shifter.
  logic [48:0] sticky_mask;

  always_comb begin
    for (int j = 0; j < 49; j++) begin
      sticky_mask[j] = tree_shift[10:6] != 5'd0 || 11'(j + 1) < tree_shift;
    end
  end

  logic [47:0] product_mantissa;
  logic        product_sign;
  logic        product_special_nan;
  logic        product_special_infinity;
  logic        product_infinity_seen;
  logic        product_special_zero;
  logic        product_too_large;
  logic [5:0]  product_right_shift;
  logic [48:0] product_sticky_mask;
  logic [2:0]  product_bank;
  logic [7:0]  product_address;

  always_ff @(posedge product_clk) begin
    product_mantissa         <= final_sum + final_carry;
    product_sign             <= tree_sign;
    product_special_nan      <= tree_nan;
    product_special_infinity <= tree_infinity && !tree_nan;
    product_infinity_seen    <= tree_infinity_seen;
    product_special_zero     <= tree_zero;
    product_too_large        <= tree_shift[10];
    product_right_shift      <= tree_shift[10:6] != 5'd0 ? 6'd63 : tree_shift[5:0];
    product_sticky_mask      <= sticky_mask;
    product_bank             <= tree_bank;
    product_address          <= tree_address;
  end

  // ==========================================================================
  // t+59: alignment of the product to the grid's fraction bits
  // ==========================================================================

  logic [48:0] product_doubled;
  logic [49:0] product_window;

  // A shift of 0 leaves the mantissa times 2 (one bit above the limit).
  always_comb begin
    product_doubled = {product_mantissa, 1'b0};
    product_window  = {product_doubled, 1'b0} >> product_right_shift;
  end

  logic [48:0] window_truncated;
  logic        window_guard;
  logic        window_sticky;
  logic        window_sign;
  logic        window_special_nan;
  logic        window_special_infinity;
  logic        window_infinity_seen;
  logic        window_special_zero;
  logic        window_too_large;
  logic [2:0]  window_bank;
  logic [7:0]  window_address;

  always_ff @(posedge window_clk) begin
    window_truncated        <= product_window[49:1];
    window_guard            <= product_window[0];
    window_sticky           <= (product_doubled & product_sticky_mask) != 49'd0;
    window_sign             <= product_sign;
    window_special_nan      <= product_special_nan;
    window_special_infinity <= product_special_infinity;
    window_infinity_seen    <= product_infinity_seen;
    window_special_zero     <= product_special_zero;
    window_too_large        <= product_too_large;
    window_bank             <= product_bank;
    window_address          <= product_address;
  end

  // ==========================================================================
  // t+60: rounding to fixed point, saturation
  // ==========================================================================

  // Increment with a prefix tree of ANDs, so that it stays log deep.
  function automatic logic [47:0] increment(logic [47:0] value);
    logic [63:0] ones [7];
    ones[0] = {16'd0, value};
    for (int l = 0; l < 6; l++) begin
      for (int i = 0; i < 64; i++) begin
        ones[l + 1][i] = i >= (1 << l) ? ones[l][i] && ones[l][i - (1 << l)] : ones[l][i];
      end
    end
    return value ^ {ones[6][46:0], 1'b1};
  endfunction

  logic         magnitude_round;
  logic         positive_overflow;
  logic         negative_overflow;
  logic         product_saturates;
  logic [47:0]  magnitude_signed;
  logic [47:0]  magnitude_signed_next;
  logic [47:0]  product_rounded;
  logic [47:0]  product_limit;

  always_comb begin
    magnitude_round     = window_guard && (window_sticky || window_truncated[0]);

    positive_overflow   = window_truncated[48:47] != 2'b00
                          || (window_truncated[46:0] == 47'h7FFF_FFFF_FFFF && magnitude_round);
    negative_overflow   = window_truncated[48]
                          || (window_truncated[47] && (window_truncated[46:0] != 47'd0 || magnitude_round));
    product_saturates   = window_too_large || (window_sign ? negative_overflow : positive_overflow);

    // Rounding and negation share one increment, -(q + r) = ~q + (1 - r),
    // which is computed beside the rounding decision and selected after it.
    magnitude_signed      = window_truncated[47:0] ^ {48{window_sign}};
    magnitude_signed_next = increment(magnitude_signed);
    product_rounded       = (window_sign ^ magnitude_round) ? magnitude_signed_next : magnitude_signed;
    product_limit         = window_sign ? 48'h8000_0000_0000 : 48'h7FFF_FFFF_FFFF;
  end

  logic product_finite;

  assign product_finite = !window_special_nan && !window_special_infinity && !window_special_zero;

  always_ff @(posedge update_clk) begin
    update_bank      <= window_bank;
    update_address   <= window_address;
    update_increment <= !window_special_nan;
    if (window_special_nan || window_special_zero) begin
      update_value <= 48'd0;
    end else if (window_special_infinity || product_saturates) begin
      update_value <= product_limit;
    end else begin
      update_value <= product_rounded;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_nan       <= 1'b0;
      flag_infinity  <= 1'b0;
      flag_saturated <= 1'b0;
    end else begin
      flag_nan       <= window_valid && window_special_nan;
      flag_infinity  <= window_valid && window_infinity_seen;
      flag_saturated <= window_valid && product_finite && product_saturates;
    end
  end

endmodule
