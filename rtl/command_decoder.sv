// ============================================================================
// command_decoder.sv    ingress packet parsing and status beats
// ============================================================================

module command_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         host_in_core,

  // ingress FIFO, show-ahead
  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  input  logic         fifo_last,
  output logic         fifo_ready,

  // table write bus
  output logic         table_write_valid,
  output logic [1:0]   table_write_target,
  output logic [9:0]   table_write_address,
  output logic [63:0]  table_write_data,

  // configuration
  output logic [31:0]  bump,
  output logic [7:0]   book_mask,
  output logic [255:0] node_mask,

  // sweep
  output logic         sweep_start,
  input  logic         sweep_idle,
  input  logic [1:0]   pick_count,
  input  logic         flag_nan,
  input  logic         flag_infinity,
  input  logic         flag_saturated,
  input  logic         flag_overflow,

  // readout
  output logic         readout_start,
  input  logic         readout_done,
  input  logic         readout_aborted_by_host,

  // status beats
  output logic         status_valid,
  output logic [127:0] status_data,
  input  logic         status_ready
);

  localparam logic [7:0] OPCODE_CONFIG         = 8'h01;
  localparam logic [7:0] OPCODE_LOAD_POSITIONS = 8'h02;
  localparam logic [7:0] OPCODE_LOAD_LISTS     = 8'h03;
  localparam logic [7:0] OPCODE_LOAD_DIRECTORY = 8'h04;
  localparam logic [7:0] OPCODE_SWEEP          = 8'h05;
  localparam logic [7:0] OPCODE_READOUT        = 8'h06;

  localparam logic [2:0] STATUS_OK         = 3'h0;
  localparam logic [2:0] STATUS_STALE      = 3'h1;
  localparam logic [2:0] STATUS_SHORT      = 3'h2;
  localparam logic [2:0] STATUS_LONG       = 3'h3;
  localparam logic [2:0] STATUS_BAD_OPCODE = 3'h4;

  localparam logic [1:0] TARGET_POSITIONS = 2'd0;
  localparam logic [1:0] TARGET_LISTS     = 2'd1;
  localparam logic [1:0] TARGET_DIRECTORY = 2'd2;

  typedef enum logic [2:0] {
    HEADER,
    CONFIG_LOW,
    CONFIG_HIGH,
    LOAD,
    DISCARD,
    SWEEP_RUN,
    READOUT_RUN,
    STATUS
  } state_t;

  state_t         state;
  logic   [7:0]   opcode;
  logic   [2:0]   status_code;

  logic           beat_valid;
  logic   [127:0] beat_data;
  logic           beat_last;
  logic           beat_consume;
  logic   [7:0]   beat_opcode;

  logic   [1:0]   load_target;
  logic   [9:0]   load_address;
  logic   [9:0]   load_address_next;
  logic   [8:0]   beats_left;
  logic   [1:0]   word_index;
  logic           last_word;
  logic           last_data_beat;
  logic   [63:0]  load_word;

  logic   [31:0]  bump_pending;
  logic   [7:0]   book_mask_pending;
  logic   [127:0] node_mask_pending;
  logic           config_apply;
  logic           config_clk;
  logic           stale;

  logic   [1:0]   settle_count;
  logic           sweep_reply;
  logic           nan_seen;
  logic           infinity_seen;
  logic           saturated;
  logic           sum_overflow;
  logic   [15:0]  requests;
  logic   [16:0]  requests_sum;
  logic           readout_aborted;
  logic           status_taken;

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  assign fifo_ready  = !beat_valid || beat_consume;
  assign beat_opcode = beat_data[7:0];

  always_comb begin
    case (state)
      HEADER, CONFIG_LOW, CONFIG_HIGH, DISCARD: beat_consume = beat_valid;
      LOAD:                                     beat_consume = beat_valid && last_word;
      default:                                  beat_consume = 1'b0;
    endcase
  end

  // The beat held here belongs to a stream that the host reset flushes.
  always_ff @(posedge clk) begin
    if (reset || host_in_core) begin
      beat_valid <= 1'b0;
    end else if (fifo_ready) begin
      beat_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_ready && fifo_valid) begin
      beat_data <= fifo_data;
      beat_last <= fifo_last;
    end
  end

  // --------------------------------------------------------------------------
  // Command starts
  // --------------------------------------------------------------------------

  assign sweep_start   = state == HEADER && beat_valid && !host_in_core && beat_opcode == OPCODE_SWEEP
                         && beat_last && !stale;
  assign readout_start = state == HEADER && beat_valid && !host_in_core && beat_opcode == OPCODE_READOUT
                         && beat_last;

  // --------------------------------------------------------------------------
  // Load words
  // --------------------------------------------------------------------------

  assign last_word      = load_target == TARGET_DIRECTORY ? word_index == 2'd3 : word_index == 2'd1;
  assign last_data_beat = beats_left == 9'd0;

  always_comb begin
    if (load_target == TARGET_DIRECTORY) begin
      load_word         = {32'd0, beat_data[32*word_index +: 32]};
      load_address_next = {2'b00, load_address[7:0] + 8'd1};
    end else begin
      load_word         = word_index[0] ? beat_data[127:64] : beat_data[63:0];
      load_address_next = load_address + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write_valid <= 1'b0;
    end else begin
      table_write_valid <= state == LOAD && beat_valid && !host_in_core;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD && beat_valid) begin
      table_write_target  <= load_target;
      table_write_address <= load_address;
      table_write_data    <= load_word;
    end
  end

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= HEADER;
      opcode       <= '0;
      status_code  <= STATUS_OK;
      word_index   <= '0;
    end else if (host_in_core) begin
      // A sweep keeps running through a host reset and still owes its
      // completion beat. Every other packet is abandoned.
      if (!(state == SWEEP_RUN || (state == STATUS && sweep_reply))) begin
        state <= HEADER;
      end
      word_index <= '0;
    end else begin
      case (state)
        HEADER: begin
          if (beat_valid) begin
            opcode <= beat_opcode;
            case (beat_opcode)
              OPCODE_CONFIG: begin
                status_code <= STATUS_SHORT;
                if (beat_last) begin
                  state <= STATUS;
                end else begin
                  state <= CONFIG_LOW;
                end
              end
              OPCODE_LOAD_POSITIONS, OPCODE_LOAD_LISTS, OPCODE_LOAD_DIRECTORY: begin
                status_code <= STATUS_SHORT;
                word_index  <= '0;
                if (beat_last) begin
                  state <= STATUS;
                end else begin
                  state <= LOAD;
                end
              end
              OPCODE_SWEEP: begin
                if (!beat_last) begin
                  status_code <= STATUS_LONG;
                  state       <= DISCARD;
                end else if (stale) begin
                  status_code <= STATUS_STALE;
                  state       <= STATUS;
                end else begin
                  status_code <= STATUS_OK;
                  state       <= SWEEP_RUN;
                end
              end
              OPCODE_READOUT: begin
                if (beat_last) begin
                  status_code <= STATUS_OK;
                  state       <= READOUT_RUN;
                end else begin
                  status_code <= STATUS_LONG;
                  state       <= DISCARD;
                end
              end
              default: begin
                status_code <= STATUS_BAD_OPCODE;
                if (beat_last) begin
                  state <= STATUS;
                end else begin
                  state <= DISCARD;
                end
              end
            endcase
          end
        end

        CONFIG_LOW: begin
          if (beat_valid) begin
            if (beat_last) begin
              state <= STATUS;
            end else begin
              state <= CONFIG_HIGH;
            end
          end
        end

        CONFIG_HIGH: begin
          if (beat_valid) begin
            if (beat_last) begin
              status_code <= STATUS_OK;
              state       <= STATUS;
            end else begin
              status_code <= STATUS_LONG;
              state       <= DISCARD;
            end
          end
        end

        LOAD: begin
          if (beat_valid) begin
            word_index <= last_word ? 2'd0 : word_index + 2'd1;
            if (last_word) begin
              if (last_data_beat) begin
                if (beat_last) begin
                  status_code <= STATUS_OK;
                  state       <= STATUS;
                end else begin
                  status_code <= STATUS_LONG;
                  state       <= DISCARD;
                end
              end else if (beat_last) begin
                state <= STATUS;
              end
            end
          end
        end

        DISCARD: begin
          if (beat_valid && beat_last) begin
            state <= STATUS;
          end
        end

        SWEEP_RUN: begin
          if (settle_count == 2'd0 && sweep_idle) begin
            state <= STATUS;
          end
        end

        READOUT_RUN: begin
          if (readout_done) begin
            state <= STATUS;
          end
        end

        STATUS: begin
          if (status_ready) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // load address and beat count
  always_ff @(posedge clk) begin
    if (state == HEADER && beat_valid) begin
      if (beat_opcode == OPCODE_LOAD_DIRECTORY) begin
        load_target  <= TARGET_DIRECTORY;
        load_address <= {2'b00, beat_data[23:18], 2'b00};
        beats_left   <= {3'd0, beat_data[37:32]};
      end else begin
        load_target  <= beat_opcode == OPCODE_LOAD_LISTS ? TARGET_LISTS : TARGET_POSITIONS;
        load_address <= {beat_data[25:17], 1'b0};
        beats_left   <= beat_data[40:32];
      end
    end else if (state == LOAD && beat_valid) begin
      load_address <= load_address_next;
      if (last_word) begin
        beats_left <= beats_left - 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == HEADER && beat_valid && beat_opcode == OPCODE_CONFIG) begin
      bump_pending      <= beat_data[63:32];
      book_mask_pending <= beat_data[71:64];
    end
  end

  always_ff @(posedge clk) begin
    if (state == CONFIG_LOW && beat_valid) begin
      node_mask_pending <= beat_data;
    end
  end

  assign config_apply = state == CONFIG_HIGH && beat_valid && !host_in_core;

  clock_gate config_gate (
    .clk       (clk),
    .enable    (reset || config_apply),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      bump      <= 32'h0000_0000;
      book_mask <= 8'hff;
      node_mask <= '1;
    end else begin
      bump      <= bump_pending;
      book_mask <= book_mask_pending;
      node_mask <= {beat_data, node_mask_pending};
    end
  end

  // A position load that does not reach its last data beat leaves part of
  // the table from an older bump, so it marks the table stale.
  always_ff @(posedge clk) begin
    if (reset) begin
      stale <= 1'b1;
    end else if (host_in_core) begin
      if (state == LOAD && load_target == TARGET_POSITIONS) begin
        stale <= 1'b1;
      end
    end else if (config_apply) begin
      if (bump_pending != bump) begin
        stale <= 1'b1;
      end
    end else if (state == HEADER && beat_valid && beat_opcode == OPCODE_LOAD_POSITIONS && beat_last) begin
      stale <= 1'b1;
    end else if (state == LOAD && beat_valid && last_word && load_target == TARGET_POSITIONS) begin
      if (last_data_beat) begin
        stale <= 1'b0;
      end else if (beat_last) begin
        stale <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sweep results
  // --------------------------------------------------------------------------

  // The idle term is trusted only from the fourth cycle after the start, when
  // the start has reached every unit of the sweep path.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= '0;
    end else if (sweep_start) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign requests_sum = {1'b0, requests} + {15'd0, pick_count};

  always_ff @(posedge clk) begin
    if (reset || sweep_start) begin
      nan_seen      <= 1'b0;
      infinity_seen <= 1'b0;
      saturated     <= 1'b0;
      sum_overflow  <= 1'b0;
      requests      <= '0;
    end else begin
      nan_seen      <= nan_seen || flag_nan;
      infinity_seen <= infinity_seen || flag_infinity;
      saturated     <= saturated || flag_saturated;
      sum_overflow  <= sum_overflow || flag_overflow;
      requests      <= requests_sum[16] ? 16'hffff : requests_sum[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Status beat
  // --------------------------------------------------------------------------

  assign status_valid = state == STATUS && !host_in_core;
  assign status_taken = status_valid && status_ready;
  assign sweep_reply  = opcode == OPCODE_SWEEP && status_code == STATUS_OK;

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_aborted <= 1'b0;
    end else if (readout_aborted_by_host) begin
      readout_aborted <= 1'b1;
    end else if (status_taken) begin
      readout_aborted <= 1'b0;
    end
  end

  always_comb begin
    status_data        = '0;
    status_data[7:0]   = opcode;
    status_data[15:8]  = {5'd0, status_code};
    status_data[16]    = sweep_reply && nan_seen;
    status_data[17]    = sweep_reply && infinity_seen;
    status_data[18]    = sweep_reply && saturated;
    status_data[19]    = stale;
    status_data[20]    = readout_aborted;
    status_data[21]    = sweep_reply && sum_overflow;
    status_data[47:32] = sweep_reply ? requests : 16'd0;
  end

endmodule
