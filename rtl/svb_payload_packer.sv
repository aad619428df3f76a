// Payload packer that drains closed buffers back to back and ends each column with its buffer list.
module svb_payload_packer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               column_start,
  input  logic [31:0]        index_base,

  // Slice messages
  input  logic [3:0]         message_valid,
  input  logic [3:0][1:0]    message_op,
  input  logic [3:0][17:0]   message_index,
  input  logic [3:0][10:0]   message_fill,
  input  logic [3:0]         column_done,
  input  logic [3:0]         drain_avail,

  // Returned beats
  input  logic               beat_valid,
  input  logic [255:0]       beat_data,
  input  logic [5:0]         beat_count,
  input  logic               beat_last,
  output logic               beat_pop,

  // Pulls
  input  logic               pull_space,
  output logic               pull_want,
  output logic [1:0]         pull_slice,
  input  logic               pull_grant,

  // Beats
  input  logic               out_take,
  output logic               out_valid,
  output logic [1:0]         out_kind,
  output logic [255:0]       out_data,
  output logic [5:0]         out_count,
  output logic               out_last,
  output logic [2:0]         out_start_valid,
  output logic [2:0][4:0]    out_start_byte,
  output logic [2:0][31:0]   out_start_index,
  output logic               column_drained
);

  // CLOSE ORDER
  // The order queue keeps the slice of every close in arrival order, and
  // each slice's own queue keeps the index and beat count.
  logic [31:0][1:0] order_entry;
  logic [4:0]       order_write;
  logic [4:0]       order_read;
  logic [5:0]       order_count;
  logic [3:0]       close_valid;
  logic [2:0]       close_pushes;
  logic             order_pop;
  logic [1:0]       order_head;

  always_comb begin
    for (int slice = 0; slice < 4; slice++)
      close_valid[slice] = message_valid[slice] && (message_op[slice] == 2'd1);
  end

  always_ff @(posedge clk) begin
    logic [4:0] position;
    position = order_write;
    for (int slice = 0; slice < 4; slice++) begin
      if (close_valid[slice]) begin
        order_entry[position] <= 2'(slice);
        position = position + 5'd1;
      end
    end
  end

  always_comb begin
    close_pushes = '0;
    for (int slice = 0; slice < 4; slice++)
      close_pushes = close_pushes + 3'(close_valid[slice]);
  end

  assign order_head = order_entry[order_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      order_write <= order_write + 5'(close_pushes);
      order_read <= order_read + 5'(order_pop);
      order_count <= order_count + 6'(close_pushes) - 6'(order_pop);
    end
  end

  // Closed buffers of each slice
  logic [3:0][17:0] close_index;
  logic [3:0][5:0]  close_beats;

  for (genvar slice = 0; slice < 4; slice++) begin : g_close
    logic [7:0][23:0] entries;
    logic [2:0]       write_pointer;
    logic [2:0]       read_pointer;
    logic             pop;

    assign pop = order_pop && (order_head == 2'(slice));

    always_ff @(posedge clk) begin
      if (close_valid[slice])
        entries[write_pointer] <= {message_index[slice], 6'((message_fill[slice] + 11'd31) >> 5)};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 3'(close_valid[slice]);
        read_pointer <= read_pointer + 3'(pop);
      end
    end

    assign {close_index[slice], close_beats[slice]} = entries[read_pointer];
  end

  // PULLS
  // The buffer at the head of the order queue is pulled beat by beat from
  // its slice, and the next buffer is loaded behind its last pull.
  logic              current_valid;
  logic [1:0]        current_slice;
  logic [5:0]        current_beats;
  logic              current_first;
  logic [17:0]       current_index;
  logic [3:0][2:0]   drain_ready;
  logic [2:0]        in_flight;         // pulled, not yet packed
  logic              pull_done;
  logic [5:0]        head_beats;
  logic [17:0]       head_index;

  assign pull_slice = current_slice;
  assign pull_want = current_valid && (drain_ready[current_slice] != 3'd0)
                     && pull_space;
  assign pull_done = pull_grant && (current_beats == 6'd1);
  assign order_pop = (order_count != 6'd0) && (!current_valid || pull_done);
  assign head_beats = close_beats[order_head];
  assign head_index = close_index[order_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_beats <= '0;
      current_first <= 1'b0;
      current_slice <= '0;
      in_flight <= '0;
      for (int slice = 0; slice < 4; slice++)
        drain_ready[slice] <= '0;
    end else begin
      if (order_pop) begin
        current_valid <= 1'b1;
        current_slice <= order_head;
        current_beats <= head_beats;
        current_first <= 1'b1;
      end else if (pull_grant) begin
        current_valid <= !pull_done;
        current_beats <= current_beats - 6'd1;
        current_first <= 1'b0;
      end
      in_flight <= in_flight + 3'(pull_grant) - 3'(beat_pop);
      for (int slice = 0; slice < 4; slice++)
        drain_ready[slice] <= drain_ready[slice] + 3'(drain_avail[slice])
                              - 3'(pull_grant && current_slice == 2'(slice));
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop)
      current_index <= head_index;
  end

  // Start indices, one for each buffer whose first beat is on its way
  logic [7:0][17:0] start_entry;
  logic [2:0]       start_write;
  logic [2:0]       start_read;
  logic             start_push;
  logic             start_pop;

  assign start_push = pull_grant && current_first;

  always_ff @(posedge clk) begin
    if (start_push)
      start_entry[start_write] <= current_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_write <= '0;
      start_read <= '0;
    end else begin
      start_write <= start_write + 3'(start_push);
      start_read <= start_read + 3'(start_pop);
    end
  end

  // ACCUMULATOR
  // Residue bytes wait below the next beat, which is rotated up to them.
  logic [31:0][7:0] residue;
  logic [4:0]       residue_count;
  logic [1:0]       start_count;
  logic [2:0][4:0]  start_byte;
  logic [2:0][31:0] start_index;
  logic             expect_first;
  logic [511:0]     doubled;
  logic [31:0][7:0] rotated;
  logic [31:0][7:0] low_part;
  logic [5:0]       total;
  logic             out_free;
  logic             emit;
  logic [1:0]       merged_count;
  logic [2:0][4:0]  merged_byte;
  logic [2:0][31:0] merged_index;
  logic             flush_residue;

  assign doubled = {beat_data, beat_data};
  assign rotated = doubled[9'd256 - {1'b0, residue_count, 3'b000} +: 256];
  assign total = 6'(residue_count) + beat_count;
  assign out_free = !out_valid || out_take;
  assign beat_pop = beat_valid && out_free;
  assign emit = beat_pop && total[5];
  assign start_pop = beat_pop && expect_first;

  always_comb begin
    for (int lane = 0; lane < 32; lane++)
      low_part[lane] = (5'(lane) < residue_count) ? residue[lane] : rotated[lane];
    merged_count = start_count;
    merged_byte = start_byte;
    merged_index = start_index;
    if (expect_first) begin
      merged_byte[start_count] = residue_count;
      merged_index[start_count] = index_base + 32'(start_entry[start_read]);
      merged_count = start_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_count <= '0;
      start_count <= '0;
      expect_first <= 1'b1;
    end else if (column_start) begin
      residue_count <= '0;
      start_count <= '0;
      expect_first <= 1'b1;
    end else if (beat_pop) begin
      residue_count <= total[4:0];
      start_count <= emit ? 2'd0 : merged_count;
      expect_first <= beat_last;
    end else if (flush_residue) begin
      residue_count <= '0;
      start_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      residue <= emit ? rotated : low_part;
      start_byte <= merged_byte;
      start_index <= merged_index;
    end
  end

  // COLUMN END
  // When every slice has reported its column done and every closed buffer
  // has left, the residue goes out as a short beat, then the buffer list.
  logic [3:0]       done_seen;
  logic             column_open;
  logic             all_drained;
  logic             send_list;
  logic [7:0][31:0] spare_index;
  logic [3:0]       spare_count;

  assign all_drained = column_open && (done_seen == 4'b1111) && (order_count == 6'd0) && !current_valid
                       && (in_flight == 3'd0);
  assign flush_residue = all_drained && out_free && (residue_count != 5'd0);
  assign send_list = all_drained && out_free && (residue_count == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
      column_open <= 1'b0;
      column_drained <= 1'b0;
    end else begin
      column_drained <= send_list;
      if (column_start) begin
        done_seen <= '0;
        column_open <= 1'b1;
      end else begin
        done_seen <= done_seen | column_done;
        if (send_list)
          column_open <= 1'b0;
      end
    end
  end

  // Unused spares of the column
  always_ff @(posedge clk) begin
    if (!rst_n || column_start) begin
      spare_count <= '0;
    end else begin
      logic [3:0] position;
      position = spare_count;
      for (int slice = 0; slice < 4; slice++) begin
        if (message_valid[slice] && message_op[slice] == 2'd2 && position < 4'd8) begin
          spare_index[position[2:0]] <= index_base + 32'(message_index[slice]);
          position = position + 4'd1;
        end
      end
      spare_count <= position;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= emit || flush_residue || send_list;
    end
  end

  always_ff @(posedge clk) begin
    if (emit || flush_residue) begin
      out_kind <= 2'd0;
      out_data <= emit ? low_part : residue;
      out_count <= emit ? 6'd32 : 6'(residue_count);
      out_last <= 1'b0;
      for (int slot = 0; slot < 3; slot++) begin
        out_start_valid[slot] <= emit ? (2'(slot) < merged_count) : (2'(slot) < start_count);
        out_start_byte[slot] <= emit ? merged_byte[slot] : start_byte[slot];
        out_start_index[slot] <= emit ? merged_index[slot] : start_index[slot];
      end
    end else if (send_list) begin
      out_kind <= 2'd3;
      out_data <= spare_index;
      out_count <= {spare_count, 2'b00};
      out_last <= 1'b1;
      out_start_valid <= '0;
    end
  end

endmodule
