// ============================================================================
// request_stage.sv    position-table read and pricer request ports
// ============================================================================

module request_stage (
  input  logic             clk,
  input  logic             reset,

  input  logic             table_write_valid,
  input  logic [1:0]       table_write_target,
  input  logic [9:0]       table_write_address,
  input  logic [63:0]      table_write_data,

  input  logic [1:0]       pick_valid,
  input  logic [1:0][20:0] pick_entry,
  input  logic [1:0][5:0]  pick_slot,
  input  logic [31:0]      bump,

  output logic             pricer_request0_valid,
  output logic [9:0]       pricer_request0_position,
  output logic [7:0]       pricer_request0_node,
  output logic [31:0]      pricer_request0_bump,
  output logic [16:0]      pricer_request0_tag,
  input  logic             pricer_request0_credit,

  output logic             pricer_request1_valid,
  output logic [9:0]       pricer_request1_position,
  output logic [7:0]       pricer_request1_node,
  output logic [31:0]      pricer_request1_bump,
  output logic [16:0]      pricer_request1_tag,
  input  logic             pricer_request1_credit,

  output logic [1:0]       credit_return,

  output logic [1:0]       context_write_valid,
  output logic [1:0][5:0]  context_write_slot,
  output logic [1:0][63:0] context_write_data
);

  localparam logic [1:0] TARGET_POSITIONS = 2'd0;

  // --------------------------------------------------------------------------
  // Position table, cycle t + 1
  // --------------------------------------------------------------------------

  // The two picks of one cycle never share a bank, and tables are written
  // only between sweeps, so each bank serves one lane or the write bus.
  logic [3:0][63:0] table_data;
  logic             table_write;

  assign table_write = table_write_valid && table_write_target == TARGET_POSITIONS;

  for (genvar bank = 0; bank < 4; bank++) begin : table_bank
    logic       bank_write;
    logic       lane0_read;
    logic       lane1_read;
    logic [7:0] bank_address;

    assign bank_write = table_write && table_write_address[1:0] == 2'(bank);
    assign lane0_read = pick_valid[0] && pick_entry[0][12:11] == 2'(bank);
    assign lane1_read = pick_valid[1] && pick_entry[1][12:11] == 2'(bank);

    always_comb begin
      if (bank_write) begin
        bank_address = table_write_address[9:2];
      end else if (lane1_read) begin
        bank_address = pick_entry[1][20:13];
      end else begin
        bank_address = pick_entry[0][20:13];
      end
    end

    sram_256x64 memory (
      .clk   (clk),
      .ce    (bank_write || lane0_read || lane1_read),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (table_write_data),
      .rdata (table_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Read stage, cycle t + 2
  // --------------------------------------------------------------------------

  logic [1:0]       read_valid;
  logic [1:0][20:0] read_entry;
  logic [1:0][5:0]  read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= pick_entry;
    read_slot  <= pick_slot;
  end

  // --------------------------------------------------------------------------
  // Request and context registers, cycle t + 3
  // --------------------------------------------------------------------------

  logic [1:0]       request_valid;
  logic [1:0][9:0]  request_position;
  logic [1:0][7:0]  request_node;
  logic [1:0][31:0] request_bump;
  logic [1:0][16:0] request_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid       <= '0;
      context_write_valid <= '0;
    end else begin
      request_valid       <= read_valid;
      context_write_valid <= read_valid;
    end
  end

  // entry layout {position, node, book}, tag layout {node, book, slot}
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      request_position[lane]   <= read_entry[lane][20:11];
      request_node[lane]       <= read_entry[lane][10:3];
      request_bump[lane]       <= bump;
      request_tag[lane]        <= {read_entry[lane][10:0], read_slot[lane]};
      context_write_slot[lane] <= read_slot[lane];
      context_write_data[lane] <= table_data[read_entry[lane][12:11]];
    end
  end

  // The valid ports drop with the reset itself, ahead of the clock edge.
  assign pricer_request0_valid    = request_valid[0] && !reset;
  assign pricer_request0_position = request_position[0];
  assign pricer_request0_node     = request_node[0];
  assign pricer_request0_bump     = request_bump[0];
  assign pricer_request0_tag      = request_tag[0];

  assign pricer_request1_valid    = request_valid[1] && !reset;
  assign pricer_request1_position = request_position[1];
  assign pricer_request1_node     = request_node[1];
  assign pricer_request1_bump     = request_bump[1];
  assign pricer_request1_tag      = request_tag[1];

  // --------------------------------------------------------------------------
  // Credit inputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= {pricer_request1_credit, pricer_request0_credit};
    end
  end

endmodule
