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
  input  logic [3:0]         column_done,
  input  logic [3:0]         drain_avail,
  input  logic [3:0]         drain_last,
  input  logic [3:0]         appending,
  input  logic [3:0]         row_used,
  input  logic [3:0]         string_open,       // the slice taking the current string
  output logic               drain_active,
  output logic [3:0][3:0]    closed_buffers,
  output logic [1:0]         drain_slice,

  // Returned beats
  input  logic               beat_valid,
  input  logic [255:0]       beat_data,
  input  logic               beat_last,
  input  logic [17:0]        beat_index,
  output logic               beat_pop,
  input  logic [5:0]         beat_count_next,   // the head's count in the next cycle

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

  // CLOSED BUFFERS
  // Each slice counts the buffers it has closed and not yet had pulled to
  // their last beat. The count may run a close message behind the pulls
  // during the column, and is exact once every slice has reported its
  // column done.
  logic [3:0]      close_valid;
  logic [3:0]      last_pull;
  logic [3:0][3:0] buffers_left;
  logic            buffers_drained;

  always_comb begin
    for (int slice = 0; slice < 4; slice++)
      close_valid[slice] = message_valid[slice] && (message_op[slice] == 2'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || column_start) begin
      buffers_left <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++)
        buffers_left[slice] <= buffers_left[slice] + 4'(close_valid[slice]) - 4'(last_pull[slice]);
    end
  end

  assign buffers_drained = buffers_left == '0;

  // ANNOUNCED BEATS
  // A slice announces every drain beat as it reads it, with a flag on the
  // last beat of a buffer, and the flags wait in order for their pulls. A
  // beat may be pulled in the cycle its announcement arrives.
  logic [3:0][2:0] drain_ready;
  logic [3:0][3:0] last_flags;        // bit 0 belongs to the next pull
  logic [3:0]      beat_ready;
  logic [3:0]      next_last;
  logic [3:0]      slice_pull;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      beat_ready[slice] = (drain_ready[slice] != 3'd0) || drain_avail[slice];
      next_last[slice] = (drain_ready[slice] != 3'd0) ? last_flags[slice][0] : drain_last[slice];
      slice_pull[slice] = pull_grant && (pull_slice == 2'(slice));
      last_pull[slice] = slice_pull[slice] && next_last[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++)
        drain_ready[slice] <= drain_ready[slice] + 3'(drain_avail[slice]) - 3'(slice_pull[slice]);
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [4:0] flags;
      flags = {drain_last[slice], last_flags[slice]};
      for (int position = 0; position < 4; position++) begin
        logic [2:0] source;
        source = 3'(position) + 3'(slice_pull[slice]);
        last_flags[slice][position] <= (source < drain_ready[slice]) ? flags[source] : drain_last[slice];
      end
    end
  end

  // DRAIN CHOICE
  // A slice is drained buffer by buffer, so the choice falls only at a
  // buffer's end. Appends and drain reads of one slice share its banks, and
  // the next buffer comes from a slice that is not taking appends when one
  // has beats. Slices with six closed buffers or more, which have at most
  // one free slot, go ahead of the others. A quiet one is served first, and
  // then one that is not in the middle of a long string.
  //
  // With short strings the slices take pieces in alternate cycles, and a
  // choice sampled in one cycle kept missing the same two slices. A
  // backlogged slice is passed over only while it takes pieces in
  // back-to-back cycles, and its appends stop once its slots run out.
  //
  // A slice counts as busy while it takes pieces and while it holds the
  // string that the cutter has not finished, so a long string that pauses
  // for a lane credit or a rollover does not make its slice look quiet.
  //
  // The dealer keeps long strings off the slice being drained while the
  // view row has another slice left, so a slice that the current row has
  // already used gets no new string until the next row, and it goes ahead
  // of the other quiet slices, backlogged or not. The row's last unused
  // slice takes the very next string, so it counts as busy.
  //
  // A quiet slice with seven closed buffers or more goes ahead of all
  // others, even as the row's last unused slice, because it has no free
  // slot and its next piece waits for a whole buffer to drain.
  //
  // A full or backlogged slice counts by its closed buffers rather than
  // by its announced beats. A slice whose buffer has just drained has no
  // beat of its next buffer announced for a few cycles, and passed over
  // then it waited a whole buffer more, while its next string took its
  // last free slot.
  //
  // Within a group the choice takes the slice with the most closed
  // buffers, and of those the one that took a piece most recently. The
  // dealer deals the row's strings to the slices with the fewest closed
  // buffers first, so the slice with the most is dealt last in the row,
  // and the slice that has just finished its string is the one whose next
  // string lies furthest ahead.
  logic       drain_any;
  logic [1:0] order_head;
  logic       order_pop;
  logic       current_valid;
  logic [1:0] current_slice;
  logic [2:0] in_flight;              // pulled, not yet packed
  logic       pull_done;
  logic [3:0] appended;               // took a piece last cycle
  logic [3:0] streaming;
  logic [3:0] backlogged;
  logic [3:0] full;                   // no free slot
  logic [3:0][3:0] closed_count;
  logic [3:0] row_open;
  logic [3:0] dealt_next;             // the row's last unused slice

  always_ff @(posedge clk) begin
    if (!rst_n)
      appended <= '0;
    else
      appended <= appending;
  end

  // The count reads 15 while a close message runs behind its last pull.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      closed_count[slice] = (buffers_left[slice] <= 4'd8) ? buffers_left[slice] : 4'd0;
      backlogged[slice] = closed_count[slice] >= 4'd6;
      full[slice] = closed_count[slice] >= 4'd7;
    end
  end

  assign closed_buffers = buffers_left;
  assign row_open = ~row_used;
  assign dealt_next = ((row_open & (row_open - 4'd1)) == 4'd0) ? row_open : 4'd0;
  assign streaming = appending & appended;

  // newer[a][b] is set when slice a took a piece more recently than slice
  // b. Slices that take pieces in the same cycle keep their order.
  logic [3:0][3:0] newer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newer <= '0;
    end else begin
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          if (appending[a] && !appending[b])
            newer[a][b] <= 1'b1;
          else if (appending[b] && !appending[a])
            newer[a][b] <= 1'b0;
    end
  end

  // ahead[a][b] is set when slice a goes before slice b within a group: it
  // has more closed buffers, or as many and took a piece more recently, or
  // the lower slice number.
  logic [3:0][3:0] ahead;

  always_comb begin
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        ahead[a][b] = (closed_count[a] > closed_count[b])
                      || (closed_count[a] == closed_count[b] && (newer[a][b] || (!newer[b][a] && a < b)));
  end

  // The choice for given slices with beats after this cycle's pull and
  // given last pulls.
  function automatic logic [2:0] choose(input logic [3:0] ready, input logic [3:0] last);
    logic [3:0] closed_after;         // a closed buffer left after the pull
    logic [3:0] quiet;
    logic [3:0] quiet_full;
    logic [3:0] quiet_backlogged;
    logic [3:0] open_backlogged;
    logic [3:0] quiet_used;
    logic [3:0] candidate;
    logic [1:0] head;
    for (int slice = 0; slice < 4; slice++)
      closed_after[slice] = (closed_count[slice] >= 4'd2) || ((closed_count[slice] == 4'd1) && !last[slice]);
    quiet = ready & ~appending & ~string_open & ~dealt_next;
    quiet_full = closed_after & full & ~appending;
    quiet_used = quiet & row_used;
    quiet_backlogged = closed_after & backlogged & ~appending & ~string_open & ~dealt_next;
    open_backlogged = ready & backlogged & ~streaming & ~string_open & ~dealt_next;
    if (quiet_full != 4'd0)
      candidate = quiet_full;
    else if ((quiet_backlogged & row_used) != 4'd0)
      candidate = quiet_backlogged & row_used;
    else if (quiet_backlogged != 4'd0)
      candidate = quiet_backlogged;
    else if (open_backlogged != 4'd0)
      candidate = open_backlogged;
    else if (quiet_used != 4'd0)
      candidate = quiet_used;
    else if (quiet != 4'd0)
      candidate = quiet;
    else if ((ready & ~dealt_next) != 4'd0)
      candidate = ready & ~dealt_next;
    else
      candidate = ready;
    head = '0;
    for (int a = 3; a >= 0; a--) begin
      logic best;
      best = candidate[a];
      for (int b = 0; b < 4; b++)
        if (b != a && candidate[b] && !ahead[a][b])
          best = 1'b0;
      if (best)
        head = 2'(a);
    end
    choose = {candidate != 4'd0, head};
  endfunction

  // The choice is formed both for a cycle in which the current buffer is
  // pulled and for one in which it is not, so that the pull's grant, which
  // comes late, only selects.
  logic [3:0] ready_held;
  logic [3:0] ready_pulled;
  logic [3:0] last_pulled;
  logic [2:0] choice_held;
  logic [2:0] choice_pulled;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      ready_held[slice] = (drain_ready[slice] != 3'd0) || drain_avail[slice];
      ready_pulled[slice] = (drain_ready[slice] + 3'(drain_avail[slice])
                             - 3'(current_slice == 2'(slice))) != 3'd0;
      last_pulled[slice] = (current_slice == 2'(slice)) && next_last[slice];
    end
  end

  assign choice_held = choose(ready_held, 4'd0);
  assign choice_pulled = choose(ready_pulled, last_pulled);
  assign {drain_any, order_head} = pull_grant ? choice_pulled : choice_held;

  // PULLS
  // The current buffer is pulled beat by beat from its slice, and the
  // next buffer is chosen behind its last pull.
  logic [2:0] packed_after;           // in flight less this cycle's packing

  assign packed_after = in_flight - 3'(beat_pop);
  assign pull_slice = current_slice;
  assign drain_active = current_valid;
  assign drain_slice = current_slice;
  assign pull_want = current_valid && beat_ready[current_slice] && pull_space;
  assign pull_done = pull_grant && next_last[current_slice];
  assign order_pop = drain_any && (!current_valid || pull_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_slice <= '0;
      in_flight <= '0;
    end else begin
      if (order_pop) begin
        current_valid <= 1'b1;
        current_slice <= order_head;
      end else if (pull_done) begin
        current_valid <= 1'b0;
      end
      in_flight <= pull_grant ? packed_after + 3'd1 : packed_after;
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

  // Carry select: n has 18 bits, so only the low 18 bits of the base wait
  // for the sum, and the high bits choose between the base and its
  // increment, which does not depend on n.
  function automatic logic [31:0] add_index(input logic [31:0] base, input logic [17:0] number);
    logic [18:0] low;
    low = {1'b0, base[17:0]} + {1'b0, number};
    add_index = {low[18] ? base[31:18] + 14'd1 : base[31:18], low[17:0]};
  endfunction

  assign doubled = {beat_data, beat_data};
  assign rotated = doubled[9'd256 - {1'b0, residue_count, 3'b000} +: 256];
  assign out_free = !out_valid || out_take;
  assign beat_pop = beat_valid && out_free;
  assign emit = beat_pop && total[5];

  // The sum of the residue and the head beat's count is kept in a
  // register from both their next values, so that the packing decision
  // waits for no adder.
  logic [4:0] residue_next;

  always_comb begin
    if (column_start)
      residue_next = '0;
    else if (beat_pop)
      residue_next = total[4:0];
    else if (flush_residue)
      residue_next = '0;
    else
      residue_next = residue_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      total <= '0;
    else
      total <= 6'(residue_next) + beat_count_next;
  end

  always_comb begin
    for (int lane = 0; lane < 32; lane++)
      low_part[lane] = (5'(lane) < residue_count) ? residue[lane] : rotated[lane];
    merged_count = start_count;
    merged_byte = start_byte;
    merged_index = start_index;
    if (expect_first) begin
      merged_byte[start_count] = residue_count;
      merged_index[start_count] = add_index(index_base, beat_index);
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
      residue_count <= residue_next;
      start_count <= emit ? 2'd0 : merged_count;
      expect_first <= beat_last;
    end else if (flush_residue) begin
      residue_count <= residue_next;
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
  logic [7:0][17:0] spare_number;
  logic [3:0]       spare_count;
  logic [7:0][31:0] spare_index;

  assign all_drained = column_open && (done_seen == 4'b1111) && buffers_drained && !current_valid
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

  // Unused spares of the column, as n. The base is added as the list
  // leaves.
  always_ff @(posedge clk) begin
    if (!rst_n || column_start) begin
      spare_count <= '0;
    end else begin
      logic [3:0] position;
      position = spare_count;
      for (int slice = 0; slice < 4; slice++) begin
        if (message_valid[slice] && message_op[slice] == 2'd2 && position < 4'd8) begin
          spare_number[position[2:0]] <= message_index[slice];
          position = position + 4'd1;
        end
      end
      spare_count <= position;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++)
      spare_index[entry] = add_index(index_base, spare_number[entry]);
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= emit || flush_residue || send_list;
    end
  end

  // A start slot's byte and index load only with a start, since pl_tuser
  // gives them only where start_valid is set.
  logic [2:0] start_next;

  always_comb begin
    for (int slot = 0; slot < 3; slot++)
      start_next[slot] = emit ? (2'(slot) < merged_count) : (2'(slot) < start_count);
  end

  always_ff @(posedge clk) begin
    if (emit || flush_residue) begin
      out_kind <= 2'd0;
      out_data <= emit ? low_part : residue;
      out_count <= emit ? 6'd32 : 6'(residue_count);
      out_last <= 1'b0;
      out_start_valid <= start_next;
      for (int slot = 0; slot < 3; slot++) begin
        if (start_next[slot]) begin
          out_start_byte[slot] <= emit ? merged_byte[slot] : start_byte[slot];
          out_start_index[slot] <= emit ? merged_index[slot] : start_index[slot];
        end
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
