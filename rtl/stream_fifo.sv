// ============================================================================
// stream_fifo.sv    asynchronous FIFO of eight entries
// ============================================================================

module stream_fifo #(
  parameter int WIDTH = 130
) (
  input  logic             scan_en,

  // write side
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic [3:0]       write_pointer,
  output logic [3:0]       write_side_read_pointer,

  // read side
  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int DEPTH = 8;

  logic [3:0] write_binary;
  logic [3:0] write_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_binary;
  logic [3:0] read_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;
  logic       push;
  logic       pop;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  // Both pointers in Gray code, as the write side sees them.
  assign write_pointer           = write_gray;
  assign write_side_read_pointer = read_gray_synced;

  // Full when the pointers differ only in the wrap bit, which in Gray code
  // flips the two upper bits.
  assign write_ready = !write_reset && (write_gray != {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign push        = write_valid && write_ready;
  assign write_next  = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : read_pointer_sync
    bit_synchronizer #(
      .STAGES (2)
    ) synchronizer (
      .clk   (write_clk),
      .reset (write_reset),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar entry_index = 0; entry_index < DEPTH; entry_index++) begin : entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate storage_gate (
      .clk       (write_clk),
      .enable    (push && write_binary[2:0] == 3'(entry_index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry_index] = word;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  assign read_valid = !read_reset && (read_gray != write_gray_synced);
  assign pop        = read_valid && read_ready;
  assign read_next  = read_binary + 4'd1;

  // The word crosses without a synchronizer. It was written at least two
  // read clock edges before its pointer arrives here, so it is stable.
  assign read_data = storage[read_binary[2:0]];

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : write_pointer_sync
    bit_synchronizer #(
      .STAGES (2)
    ) synchronizer (
      .clk   (read_clk),
      .reset (read_reset),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

endmodule
