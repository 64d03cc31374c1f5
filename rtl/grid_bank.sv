// ============================================================================
// grid_bank.sv    read-modify-write of one grid macro
// ============================================================================

module grid_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        bank_update_valid,
  input  logic [7:0]  bank_update_address,
  input  logic [47:0] bank_update_value,
  input  logic        bank_update_increment,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  output logic [63:0] access_data,

  output logic        bank_idle,
  output logic        flag_overflow
);

  // ==========================================================================
  // Pipeline valid bits (read at L, data at L+1, add at L+2, write at L+3)
  // ==========================================================================

  logic data_valid;
  logic add_valid;
  logic write_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid  <= 1'b0;
      add_valid   <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      data_valid  <= bank_update_valid;
      add_valid   <= data_valid;
      write_valid <= add_valid;
    end
  end

  assign bank_idle = !(data_valid || add_valid || write_valid);

  logic data_clk;
  logic add_clk;
  logic write_clk;

  clock_gate data_gate (
    .clk       (clk),
    .enable    (bank_update_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  clock_gate add_gate (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (add_clk)
  );

  clock_gate write_gate (
    .clk       (clk),
    .enable    (add_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // ==========================================================================
  // Macro port
  // ==========================================================================

  logic [7:0]  write_address;
  logic [15:0] write_count;
  logic [47:0] write_sum;
  logic        write_operand_sign;
  logic        write_value_sign;

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  // The scheduler keeps a read off the cycle of its bank's write, and the
  // access port is used only outside sweeps, so the three never meet.
  always_comb begin
    memory_enable     = write_valid || bank_update_valid || access_valid;
    memory_write      = write_valid || (access_valid && access_write);
    memory_address    = write_valid       ? write_address
                        : bank_update_valid ? bank_update_address
                        : access_address;
    memory_write_data = write_valid ? {write_count, write_sum} : 64'd0;
  end

  sram_256x64 memory (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_write_data),
    .rdata (memory_read_data)
  );

  assign access_data = memory_read_data;

  // ==========================================================================
  // L+1: macro data
  // ==========================================================================

  logic [7:0]  data_address;
  logic [47:0] data_value;
  logic        data_increment;
  logic        data_match_previous;
  logic        data_match_second;
  logic [7:0]  add_address;

  always_ff @(posedge data_clk) begin
    data_address        <= bank_update_address;
    data_value          <= bank_update_value;
    data_increment      <= bank_update_increment;
    data_match_previous <= data_valid && data_address == bank_update_address;
    data_match_second   <= add_valid && add_address == bank_update_address;
  end

  // ==========================================================================
  // L+2: add
  // ==========================================================================

  logic [47:0] add_value;
  logic        add_increment;
  logic [63:0] add_operand;
  logic [47:0] added_sum;
  logic [15:0] added_count;

  always_comb begin
    added_sum = add_operand[47:0] + add_value;
    if (add_operand[63:48] == 16'hFFFF) begin
      added_count = add_operand[63:48];
    end else begin
      added_count = add_operand[63:48] + {15'd0, add_increment};
    end
  end

  // The operand is forwarded as it is registered, from the update one ahead
  // (in its add cycle now) or two ahead (in its write cycle), because both
  // wrote after this update's read. The add cycle then has no select, and
  // back-to-back updates of one address close through the adder alone.
  always_ff @(posedge add_clk) begin
    add_address   <= data_address;
    add_value     <= data_value;
    add_increment <= data_increment;
    if (data_match_previous) begin
      add_operand <= {added_count, added_sum};
    end else if (data_match_second) begin
      add_operand <= {write_count, write_sum};
    end else begin
      add_operand <= memory_read_data;
    end
  end

  // ==========================================================================
  // L+3: write of sum and count
  // ==========================================================================

  always_ff @(posedge write_clk) begin
    write_address      <= add_address;
    write_sum          <= added_sum;
    write_count        <= added_count;
    write_operand_sign <= add_operand[47];
    write_value_sign   <= add_value[47];
  end

  // The signed overflow of the add is decoded from the written sum, so that
  // it does not wait for the top carry in the add cycle.
  assign flag_overflow = write_valid && write_operand_sign == write_value_sign
                         && write_sum[47] != write_operand_sign;

endmodule
