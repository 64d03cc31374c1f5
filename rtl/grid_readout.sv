// ============================================================================
// grid_readout.sv    grid clear, clear-on-read readout, status merge
// ============================================================================

module grid_readout (
  input  logic             clk,
  input  logic             reset,

  input  logic             readout_start,
  input  logic             host_in_core,
  output logic             readout_done,
  output logic             readout_aborted_by_host,

  output logic [7:0]       access_valid,
  output logic [7:0]       access_write,
  output logic [7:0][7:0]  access_address,
  input  logic [7:0][63:0] access_data,

  input  logic             status_valid,
  input  logic [127:0]     status_data,
  output logic             status_ready,

  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic             out_last,
  output logic             out_user,
  input  logic             out_ready,
  input  logic [3:0]       fifo_write_pointer,
  input  logic [3:0]       fifo_read_pointer,

  output logic             core_ready
);

  // ==========================================================================
  // Beat map
  // ==========================================================================

  // Beat i holds node i / 4 and books 2(i mod 4) and 2(i mod 4) + 1, which
  // sit in the bank pair {book XOR node[2:0]} at address {book, node[7:3]}.
  function automatic logic [1:0] beat_pair(logic [1:0] book_pair, logic [1:0] node_pair);
    return book_pair ^ node_pair;
  endfunction

  function automatic logic [7:0] beat_address(logic [7:0] node, logic [2:0] bank);
    return {bank ^ node[2:0], node[7:3]};
  endfunction

  // ==========================================================================
  // Clear after reset
  // ==========================================================================

  logic       clearing;
  logic [7:0] clear_index;
  logic       clear_finished;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing       <= 1'b1;
      clear_index    <= 8'd0;
      clear_finished <= 1'b0;
      core_ready     <= 1'b0;
    end else begin
      if (clearing) begin
        clear_index <= clear_index + 8'd1;
        if (clear_index == 8'hFF) begin
          clearing <= 1'b0;
        end
      end
      clear_finished <= !clearing;
      core_ready     <= clear_finished;
    end
  end

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  logic       reading;
  logic [9:0] next_beat;
  logic       read_active;
  logic [9:0] read_beat;
  logic       arriving;
  logic [7:0] arriving_banks;
  logic       last_clear_active;
  logic       abort_pending;
  logic       reply_open;
  logic [1:0] buffer_count;
  logic       buffer_pop;
  logic       issue;

  // A read is issued only if its beat has a buffer slot when it arrives two
  // cycles later, and never on the pair whose clear is issued beside it.
  always_comb begin
    issue = reading && !host_in_core
            && !(read_active && beat_pair(read_beat[1:0], read_beat[4:3]) == beat_pair(next_beat[1:0], next_beat[4:3]))
            && 3'(buffer_count) + 3'(read_active) + 3'(arriving) <= 3'd1 + 3'(buffer_pop);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reading                 <= 1'b0;
      next_beat               <= 10'd0;
      read_active             <= 1'b0;
      read_beat               <= 10'd0;
      arriving                <= 1'b0;
      arriving_banks          <= 8'd0;
      last_clear_active       <= 1'b0;
      readout_done            <= 1'b0;
      abort_pending           <= 1'b0;
      readout_aborted_by_host <= 1'b0;
    end else begin
      if (readout_start) begin
        reading   <= 1'b1;
        next_beat <= 10'd0;
      end else if (host_in_core) begin
        reading <= 1'b0;
      end else if (issue) begin
        next_beat <= next_beat + 10'd1;
        if (next_beat == 10'h3FF) begin
          reading <= 1'b0;
        end
      end

      read_active       <= issue;
      read_beat         <= next_beat;
      arriving          <= read_active && !host_in_core;
      arriving_banks    <= 8'b0000_0001 << {beat_pair(read_beat[1:0], read_beat[4:3]), read_beat[2]};
      last_clear_active <= read_active && read_beat == 10'h3FF;
      readout_done      <= last_clear_active && !host_in_core;

      // The abort is reported once the host reset has ended, so that the
      // decoder is out of its own reset when it takes the flag.
      if (host_in_core && (reading || read_active || arriving || last_clear_active || reply_open)) begin
        abort_pending <= 1'b1;
      end else if (!host_in_core) begin
        abort_pending <= 1'b0;
      end
      readout_aborted_by_host <= abort_pending && !host_in_core;
    end
  end

  // ==========================================================================
  // Reply in flight
  // ==========================================================================

  // A readout's reply is open from its start until the readout FIFO's read
  // pointer, as the core sees it, passes the reply's status beat. The host
  // side takes that beat from the FIFO only once the host has taken the last
  // grid beat, so a host reset in that time has lost entries read and
  // cleared, and sets readout_aborted.
  logic       grid_beat_written;
  logic       tail_written;
  logic       tail_recorded;
  logic [3:0] tail_pointer;

  always_ff @(posedge clk) begin
    if (reset || host_in_core) begin
      reply_open        <= 1'b0;
      grid_beat_written <= 1'b0;
      tail_written      <= 1'b0;
      tail_recorded     <= 1'b0;
      tail_pointer      <= 4'd0;
    end else if (readout_start) begin
      reply_open        <= 1'b1;
      grid_beat_written <= 1'b0;
      tail_written      <= 1'b0;
      tail_recorded     <= 1'b0;
    end else if (reply_open) begin
      if (buffer_pop && !out_last) begin
        grid_beat_written <= 1'b1;
      end
      if (buffer_pop && out_last && grid_beat_written) begin
        tail_written <= 1'b1;
      end
      if (tail_written && !tail_recorded) begin
        tail_pointer  <= fifo_write_pointer;
        tail_recorded <= 1'b1;
      end
      if (tail_recorded && fifo_read_pointer == tail_pointer) begin
        reply_open <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Access registers
  // ==========================================================================

  // A beat is read in one cycle and both of its entries are written to zero
  // in the next, whether or not the host reset has cut the readout.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid   <= 8'd0;
      access_write   <= 8'd0;
      access_address <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        access_valid[b]   <= 1'b0;
        access_write[b]   <= 1'b0;
        access_address[b] <= 8'd0;
        if (clearing) begin
          access_valid[b]   <= 1'b1;
          access_write[b]   <= 1'b1;
          access_address[b] <= clear_index;
        end else if (read_active && beat_pair(read_beat[1:0], read_beat[4:3]) == 2'(b >> 1)) begin
          access_valid[b]   <= 1'b1;
          access_write[b]   <= 1'b1;
          access_address[b] <= beat_address(read_beat[9:2], 3'(b));
        end else if (issue && beat_pair(next_beat[1:0], next_beat[4:3]) == 2'(b >> 1)) begin
          access_valid[b]   <= 1'b1;
          access_address[b] <= beat_address(next_beat[9:2], 3'(b));
        end
      end
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // The bank of the low entry is held one-hot, and the high entry sits in
  // the other bank of the pair, so each select bit drives one gate a bit.
  logic [127:0] arriving_data;
  logic [7:0]   high_banks;
  logic [7:0]   bank_column;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      high_banks[b] = arriving_banks[b ^ 1];
    end
    for (int i = 0; i < 64; i++) begin
      for (int b = 0; b < 8; b++) begin
        bank_column[b] = access_data[b][i];
      end
      arriving_data[i]      = |(bank_column & arriving_banks);
      arriving_data[64 + i] = |(bank_column & high_banks);
    end
  end

  assign status_ready = core_ready && !host_in_core && !reading && !read_active && !arriving
                        && !last_clear_active && !readout_done && buffer_count != 2'd2;

  logic         buffer_push;
  logic [129:0] push_entry;
  logic [129:0] buffer_entry [2];
  logic         write_pointer;
  logic         read_pointer;

  always_comb begin
    buffer_push = (arriving && !host_in_core) || (status_valid && status_ready);
    push_entry  = arriving ? {2'b00, arriving_data} : {2'b11, status_data};
    buffer_pop  = out_valid && out_ready;
  end

  always_ff @(posedge clk) begin
    if (reset || host_in_core) begin
      buffer_count  <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      buffer_count  <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
      write_pointer <= write_pointer ^ buffer_push;
      read_pointer  <= read_pointer ^ buffer_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_entry[write_pointer] <= push_entry;
    end
  end

  assign out_valid = buffer_count != 2'd0 && !host_in_core;
  assign out_last  = buffer_entry[read_pointer][129];
  assign out_user  = buffer_entry[read_pointer][128];
  assign out_data  = buffer_entry[read_pointer][127:0];

endmodule
