// Stream cutter that pairs string lengths with payload bytes and cuts pieces.
module svb_cutter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Pack beats
  input  logic              beat_push,
  input  logic [255:0]      beat_data,
  input  logic [5:0]        beat_bytes,
  input  logic              beat_last,
  input  logic [69:0]       beat_user,
  input  logic [3:0]        beat_length_valid,
  output logic              pack_room,
  output logic              pack_room_after,

  // Column control
  input  logic              start_allowed,
  output logic              start_waiting,
  output logic              start_waiting_next,
  output logic              start_fire,
  output logic              column_start,
  output logic              column_end,

  // Dealer
  input  logic              current_credit,
  input  logic [3:0]        free_slices,
  input  logic [3:0]        rested_slices,
  input  logic [3:0][1:0]   slice_order,
  output logic [3:0]        row_used,
  output logic              current_active,
  output logic [1:0]        current_slice,
  output logic [319:0]      chunk,
  output logic [3:0]        piece_valid,
  output logic [3:0][1:0]   piece_slice,
  output logic [3:0][4:0]   piece_first,
  output logic [3:0]        piece_wide,
  output logic [3:0][5:0]   piece_count,
  output logic [3:0]        piece_start,
  output logic [3:0]        piece_end,
  output logic [3:0][15:0]  piece_length,
  output logic [3:0][8:0]   piece_seq,

  // Reorder buffer room
  input  logic              row_read,
  output logic [19:0]       strings_dealt,

  // Gather fence
  output logic [15:0]       bytes_received,
  output logic [15:0]       bytes_dealt
);

  // BYTE BUFFER
  // Four 32-byte words in a ring, addressed by word and byte.
  logic [3:0][31:0][7:0] buffer_word;
  logic [1:0]            write_word;
  logic [4:0]            write_byte;
  logic [1:0]            read_word;
  logic [4:0]            read_byte;
  logic [7:0]            byte_count;
  logic [7:0]            pushed_bytes;
  logic                  start_pending;
  logic                  column_active;

  function automatic logic [1:0] next_word(input logic [1:0] word);
    next_word = word + 2'd1;
  endfunction

  // Buffer write
  // The beat is rotated up to the write byte and lands in one word, or
  // across the end of one word and the start of the next.
  logic [31:0][7:0] write_rotated;
  logic [1:0]       write_word_next;
  logic [5:0]       write_sum;
  logic [63:0]      write_span;

  assign write_word_next = next_word(write_word);

  svb_byte_rotator u_write_rotator (
    .data    (beat_data),
    .amount  (write_byte),
    .rotated (write_rotated)
  );

  assign write_sum = {1'b0, write_byte} + beat_bytes;
  assign write_span = ((64'd1 << write_sum) - 64'd1) & ~((64'd1 << write_byte) - 64'd1);

  for (genvar word = 0; word < 4; word++) begin : g_word
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      logic low_write;
      logic high_write;

      assign low_write = (write_word == 2'(word)) && write_span[lane];
      assign high_write = (write_word_next == 2'(word)) && write_span[32 + lane];

      always_ff @(posedge clk) begin
        if (beat_push && (low_write || high_write))
          buffer_word[word][lane] <= write_rotated[lane];
      end
    end
  end

  // Chunk read
  // The chunk is 40 bytes, so four whole short strings fit where a 32-byte
  // cut would leave a fifth piece. A piece that begins before byte 8 stops
  // at byte 32, so no piece is longer than 32 bytes and each one fits its
  // lane modulo 32.
  logic [71:0][7:0] read_span;
  logic [5:0]   available;
  logic [5:0]   available_wide;

  assign read_span = {buffer_word[next_word(next_word(read_word))][7:0], buffer_word[next_word(read_word)],
                      buffer_word[read_word]};

  // Shift down by the read byte, one power of two a stage
  always_comb begin
    logic [71:0][7:0] stage;
    stage = read_span;
    for (int level = 4; level >= 0; level--) begin
      if (read_byte[level]) begin
        for (int lane = 0; lane < 72; lane++)
          stage[lane] = (lane + (1 << level) < 72) ? stage[lane + (1 << level)] : 8'd0;
      end
    end
    chunk = stage[39:0];
  end

  assign available = (byte_count >= 8'd32) ? 6'd32 : byte_count[5:0];
  assign available_wide = (byte_count >= 8'd40) ? 6'd40 : byte_count[5:0];

  function automatic logic [5:0] saturate(input logic [15:0] length);
    saturate = (length > 16'd63) ? 6'd63 : length[5:0];
  endfunction

  // LENGTH QUEUE
  // 32 lengths in four banks of eight, so four consecutive entries sit in
  // four different banks for both the write and the read.
  logic [4:0]            queue_write;
  logic [4:0]            queue_read;
  logic [5:0]            queue_count;
  logic [3:0][15:0]      beat_length;
  logic [3:0][15:0]      packed_length;
  logic [2:0]            packed_count;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      beat_length[field] = beat_user[3 + 17 * field +: 16];
    end
  end

  // Compaction of the valid length fields
  always_comb begin
    packed_length = '0;
    packed_count = '0;
    for (int field = 0; field < 4; field++) begin
      if (beat_length_valid[field]) begin
        packed_length[packed_count[1:0]] = beat_length[field];
        packed_count = packed_count + 3'd1;
      end
    end
  end

  logic [3:0][15:0] bank_read;
  logic [3:0][15:0] refill_length;
  logic [3:0]       bank_long;
  logic [3:0]       refill_long;
  logic [2:0]       refill_count;

  // Each bank keeps its own read row, so the head read needs no adder.
  // Each length is kept with a flag for lengths over 63.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [7:0][16:0] entries;
    logic [1:0]       write_slot;
    logic [2:0]       write_row;
    logic [1:0]       read_slot;
    logic [2:0]       read_row;
    logic             bank_enable;
    logic             bank_clock;

    assign write_slot = 2'(bank) - queue_write[1:0];
    assign write_row = 3'((queue_write + 5'(write_slot)) >> 2);
    assign read_slot = 2'(bank) - queue_read[1:0];
    assign bank_enable = beat_push && (3'(write_slot) < packed_count);

    always_ff @(posedge clk) begin
      if (!rst_n)
        read_row <= '0;
      else if (3'(read_slot) < refill_count)
        read_row <= read_row + 3'd1;
    end

    svb_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      entries[write_row] <= {packed_length[write_slot] > 16'd63, packed_length[write_slot]};
    end

    assign {bank_long[bank], bank_read[bank]} = entries[read_row];
  end

  // Head read for the window refill
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      refill_length[slot] = bank_read[2'(slot) + queue_read[1:0]];
      refill_long[slot] = bank_long[2'(slot) + queue_read[1:0]];
    end
  end

  // HEAD WINDOW
  logic [7:0][15:0] window_length;
  logic [7:0][5:0]  window_short;
  logic [3:0]       window_count;
  logic [3:0]       window_room;

  // The refill tops the window up to eight lengths rather than waiting for
  // it to fall to four, so a cycle that takes fewer than four strings still
  // leaves four for the next.
  assign window_room = 4'd8 - window_count;

  always_comb begin
    refill_count = (queue_count > 6'd4) ? 3'd4 : queue_count[2:0];
    if (window_room < 4'(refill_count))
      refill_count = window_room[2:0];
  end

  // Window with the refill appended, before the strings taken are removed
  logic [11:0][15:0] extended_length;
  logic [11:0][5:0]  extended_short;

  always_comb begin
    for (int position = 0; position < 12; position++) begin
      logic [1:0] refill_slot;
      refill_slot = 2'(4'(position) - window_count);
      if (4'(position) < window_count && position < 8) begin
        extended_length[position] = window_length[position[2:0]];
        extended_short[position] = window_short[position[2:0]];
      end else begin
        extended_length[position] = refill_length[refill_slot];
        extended_short[position] = refill_long[refill_slot] ? 6'd63 : refill_length[refill_slot][5:0];
      end
    end
  end

  // CURRENT STRING
  logic        current_remaining_valid;
  logic [15:0] current_remaining;
  logic [5:0]  current_short;
  logic [8:0]  sequence_next;
  logic [9:0]  view_room;

  assign current_active = current_remaining_valid;

  // ROW ROTATION
  // The four strings of a view row go to four different slices, so each
  // slice writes its own reorder-buffer port and never meets another slice
  // there. The cycle's first new string takes a slice the row has not used,
  // free if the row leaves one. A string of up to 63 bytes takes the next
  // such slice in turn after the string before it, which spreads the
  // gathers of short views evenly. A longer one takes the first in the
  // dealer's order, which puts the slice being drained last, passing over
  // a slice that took a piece in the cycle before while another is free:
  // straight behind another string, its staging is full, and the extra
  // packer cycle of a rollover would stop the input even at 870 ps.
  //
  // Each later new string of the cycle takes the next slice after the
  // string before it that its row has not used and no string of the cycle
  // has taken, and waits for the next cycle if that slice is not free. In
  // slice order alone, a string whose next slice the row had used waited a
  // cycle although another slice was free, which cost the input a cycle at
  // 870 ps. These slices depend only on registers and on the first
  // string's slice, so they are formed for each first slice and then
  // selected: a choice made string by string within the cycle put a chain
  // of four choices ahead of the take decision, which missed the 870 ps
  // clock by 176 ps.
  logic [1:0]      last_new_slice;
  logic [3:0]      first_used;
  logic [3:0]      first_wanted;
  logic [3:0]      order_wanted;
  logic [1:0]      first_by_turn;
  logic [1:0]      first_by_order;
  logic [1:0]      first_slice;
  logic [3:0][1:0] new_slice;
  logic [3:0]      new_free;
  logic [4:0][3:0] used_after;

  assign first_used = (sequence_next[1:0] == 2'd0) ? 4'd0 : row_used;

  always_comb begin
    if ((~first_used & free_slices) != 4'd0)
      first_wanted = ~first_used & free_slices;
    else
      first_wanted = ~first_used;
    first_by_turn = last_new_slice;
    for (int step = 3; step >= 1; step--) begin
      if (first_wanted[last_new_slice + 2'(step)])
        first_by_turn = last_new_slice + 2'(step);
    end
    order_wanted = ((~first_used & rested_slices) != 4'd0) ? (~first_used & rested_slices) : first_wanted;
    first_by_order = slice_order[0];
    for (int position = 3; position >= 0; position--) begin
      if (order_wanted[slice_order[position]])
        first_by_order = slice_order[position];
    end
  end

  assign first_slice = (window_short[0] == 6'd63) ? first_by_order : first_by_turn;

  logic [3:0][3:0][1:0] chain_slice;      // [first slice][string]

  always_comb begin
    for (int first = 0; first < 4; first++) begin
      logic [3:0] used;
      logic [3:0] taken;
      logic [1:0] previous;
      previous = 2'(first);
      taken = 4'(4'd1 << first);
      used = first_used | taken;
      chain_slice[first][0] = previous;
      for (int entry = 1; entry < 4; entry++) begin
        logic [3:0] open;
        logic [1:0] pick;
        if (2'(sequence_next[1:0] + 2'(entry)) == 2'd0)
          used = '0;
        open = ~used & ~taken;
        pick = previous + 2'd1;
        for (int step = 3; step >= 1; step--)
          if (open[2'(previous + 2'(step))])
            pick = previous + 2'(step);
        chain_slice[first][entry] = pick;
        previous = pick;
        taken = taken | (4'd1 << pick);
        used = used | (4'd1 << pick);
      end
    end
  end

  always_comb begin
    logic [3:0] used;
    used = first_used;
    used_after[0] = row_used;
    for (int entry = 0; entry < 4; entry++) begin
      new_slice[entry] = chain_slice[first_slice][entry];
      new_free[entry] = free_slices[new_slice[entry]];
      if (entry > 0 && 2'(sequence_next[1:0] + 2'(entry)) == 2'd0)
        used = '0;
      used = used | (4'd1 << new_slice[entry]);
      used_after[entry + 1] = used;
    end
  end

  // STRING LIST
  // Entry 0 is the rest of the current string when there is one.
  logic [3:0]       list_valid;
  logic [3:0]       list_new;
  logic [3:0][15:0] list_length;
  logic [3:0][1:0]  list_new_index;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      if (current_remaining_valid) begin
        if (entry == 0) begin
          list_valid[entry] = 1'b1;
          list_new[entry] = 1'b0;
          list_length[entry] = current_remaining;
          list_new_index[entry] = 2'd0;
        end else begin
          list_valid[entry] = 4'(entry - 1) < window_count;
          list_new[entry] = 1'b1;
          list_length[entry] = window_length[entry - 1];
          list_new_index[entry] = 2'(entry - 1);
        end
      end else begin
        list_valid[entry] = 4'(entry) < window_count;
        list_new[entry] = 1'b1;
        list_length[entry] = window_length[entry];
        list_new_index[entry] = 2'(entry);
      end
    end
  end

  // PIECE ENDS
  // Saturated lengths keep the end positions in eight bits. Each end is
  // one sum of up to four terms, both with and without the rest of the
  // current string, so no end waits for the one before it.
  logic [3:0][7:0] piece_stop;
  logic [3:0][7:0] piece_begin;
  logic [3:0][5:0] piece_bytes;
  logic [3:0]      piece_fits;
  logic [3:0]      piece_closes;
  logic [3:0]      take;

  logic [3:0][7:0] stop_fresh;
  logic [3:0][7:0] stop_continued;
  logic [3:0]      wide_fresh;
  logic [3:0]      wide_continued;
  logic [3:0][5:0] piece_limit;

  assign stop_fresh[0] = 8'(window_short[0]);
  assign stop_fresh[1] = 8'(window_short[0]) + 8'(window_short[1]);
  assign stop_fresh[2] = 8'(window_short[0]) + 8'(window_short[1]) + 8'(window_short[2]);
  assign stop_fresh[3] = 8'(window_short[0]) + 8'(window_short[1]) + 8'(window_short[2]) + 8'(window_short[3]);
  assign stop_continued[0] = 8'(current_short);
  assign stop_continued[1] = 8'(current_short) + 8'(window_short[0]);
  assign stop_continued[2] = 8'(current_short) + 8'(window_short[0]) + 8'(window_short[1]);
  assign stop_continued[3] = 8'(current_short) + 8'(window_short[0]) + 8'(window_short[1]) + 8'(window_short[2]);

  // Pieces that begin at byte 8 or later
  assign wide_fresh[0] = 1'b0;
  assign wide_continued[0] = 1'b0;

  for (genvar entry = 1; entry < 4; entry++) begin : g_wide
    assign wide_fresh[entry] = stop_fresh[entry - 1] >= 8'd8;
    assign wide_continued[entry] = stop_continued[entry - 1] >= 8'd8;
  end

  // A piece that begins at byte 8 or later runs past byte 32 when its
  // string is shorter than 63 bytes or closes there. A long string keeps
  // the 32-byte cut, because moving its start moves the slice drains of a
  // long column onto its appends.
  logic [3:0] closes_fresh;
  logic [3:0] closes_continued;
  logic [3:0] fits_fresh;
  logic [3:0] fits_continued;
  logic [3:0] stretch_fresh;
  logic [3:0] stretch_continued;
  logic [3:0] piece_stretch;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      closes_fresh[entry] = (stop_fresh[entry] <= 8'(available))
                            || (wide_fresh[entry] && stop_fresh[entry] <= 8'(available_wide));
      closes_continued[entry] = (stop_continued[entry] <= 8'(available))
                                || (wide_continued[entry] && stop_continued[entry] <= 8'(available_wide));
      stretch_fresh[entry] = wide_fresh[entry]
                             && (stop_fresh[entry] <= 8'(available_wide) || window_short[entry] != 6'd63);
    end
    stretch_continued[0] = 1'b0;
    for (int entry = 1; entry < 4; entry++)
      stretch_continued[entry] = wide_continued[entry]
                                 && (stop_continued[entry] <= 8'(available_wide) || window_short[entry - 1] != 6'd63);
    fits_fresh[0] = (window_length[0] == 16'd0) || (available != 6'd0);
    fits_continued[0] = available != 6'd0;
    for (int entry = 1; entry < 4; entry++) begin
      if (window_length[entry] == 16'd0)
        fits_fresh[entry] = stop_fresh[entry - 1] <= 8'(available);
      else
        fits_fresh[entry] = stop_fresh[entry - 1] < 8'(available);
      if (window_length[entry - 1] == 16'd0)
        fits_continued[entry] = stop_continued[entry - 1] <= 8'(available);
      else
        fits_continued[entry] = stop_continued[entry - 1] < 8'(available);
      fits_fresh[entry] = fits_fresh[entry] || (closes_fresh[entry - 1] && stretch_fresh[entry]);
      fits_continued[entry] = fits_continued[entry] || (closes_continued[entry - 1] && stretch_continued[entry]);
    end
  end

  always_comb begin
    piece_stop = current_remaining_valid ? stop_continued : stop_fresh;
    piece_wide = current_remaining_valid ? wide_continued : wide_fresh;
    piece_stretch = current_remaining_valid ? stretch_continued : stretch_fresh;
    piece_closes = current_remaining_valid ? closes_continued : closes_fresh;
    piece_fits = current_remaining_valid ? fits_continued : fits_fresh;
    piece_begin[0] = 8'd0;
    for (int entry = 1; entry < 4; entry++)
      piece_begin[entry] = piece_stop[entry - 1];
    for (int entry = 0; entry < 4; entry++) begin
      logic [7:0] limit;
      piece_limit[entry] = piece_stretch[entry] ? available_wide : available;
      limit = (piece_stop[entry] < 8'(piece_limit[entry])) ? piece_stop[entry] : 8'(piece_limit[entry]);
      piece_bytes[entry] = 6'(limit - piece_begin[entry]);
    end
  end

  // TAKE DECISION
  // A piece that cannot be dealt holds back every piece after it.
  always_comb begin
    logic enabled;
    enabled = column_active;
    for (int entry = 0; entry < 4; entry++) begin
      logic dealt;
      if (list_new[entry])
        dealt = new_free[list_new_index[entry]] && (10'(list_new_index[entry]) < view_room);
      else
        dealt = current_credit;
      take[entry] = enabled && list_valid[entry] && piece_fits[entry] && dealt;
      enabled = take[entry];
    end
  end

  logic [2:0]  new_taken;
  logic        last_closes;
  logic [15:0] last_remaining;
  logic [5:0]  last_short;
  logic [1:0]  last_slice;
  logic [3:0][15:0] remaining_after;
  logic [3:0][5:0]  short_after;

  // What is left of each string whose piece runs to the end of the chunk,
  // ahead of the take decision. The upper bits are chosen by the borrow of
  // the low six, so only a six-bit subtraction follows the piece ends.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      logic [5:0]  chunk_bytes;
      logic [6:0]  low_difference;
      logic [9:0]  high_part;
      logic [9:0]  high_less_one;
      chunk_bytes = 6'(8'(piece_limit[entry]) - piece_begin[entry]);
      low_difference = {1'b0, list_length[entry][5:0]} - {1'b0, chunk_bytes};
      high_part = list_length[entry][15:6];
      high_less_one = high_part - 10'd1;
      if (low_difference[6]) begin
        remaining_after[entry] = {high_less_one, low_difference[5:0]};
        short_after[entry] = (high_part > 10'd1) ? 6'd63 : low_difference[5:0];
      end else begin
        remaining_after[entry] = {high_part, low_difference[5:0]};
        short_after[entry] = (high_part != 10'd0) ? 6'd63 : low_difference[5:0];
      end
    end
  end

  always_comb begin
    last_closes = 1'b1;
    last_remaining = '0;
    last_short = '0;
    last_slice = current_slice;
    for (int entry = 0; entry < 4; entry++) begin
      if (take[entry]) begin
        last_closes = piece_closes[entry];
        last_remaining = remaining_after[entry];
        last_short = short_after[entry];
        last_slice = piece_slice[entry];
      end
    end
  end

  // The byte count and read pointer are formed for each number of pieces
  // in parallel with the take decision, which then only selects one.
  logic [4:0][5:0] consumed_by_count;
  logic [4:0][7:0] count_by_count;
  logic [4:0][6:0] read_by_count;
  logic [2:0]      pieces_taken;

  always_comb begin
    for (int count = 0; count < 5; count++) begin
      if (count == 0)
        consumed_by_count[count] = 6'd0;
      else if (piece_stop[count - 1] < 8'(piece_limit[count - 1]))
        consumed_by_count[count] = 6'(piece_stop[count - 1]);
      else
        consumed_by_count[count] = piece_limit[count - 1];
      count_by_count[count] = byte_count + pushed_bytes - 8'(consumed_by_count[count]);
      read_by_count[count] = {2'b0, read_byte} + 7'(consumed_by_count[count]);
    end
  end

  // A piece is taken only with every piece before it, so the counts are
  // encoded from the take bits rather than added.
  always_comb begin
    pieces_taken = take[3] ? 3'd4 : take[2] ? 3'd3 : take[1] ? 3'd2 : take[0] ? 3'd1 : 3'd0;
    if (current_remaining_valid)
      new_taken = take[3] ? 3'd3 : take[2] ? 3'd2 : take[1] ? 3'd1 : 3'd0;
    else
      new_taken = pieces_taken;
  end


  // PIECES
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      piece_valid[entry] = take[entry];
      piece_slice[entry] = list_new[entry] ? new_slice[list_new_index[entry]] : current_slice;
      piece_first[entry] = piece_begin[entry][4:0];
      piece_count[entry] = piece_bytes[entry];
      piece_start[entry] = list_new[entry];
      piece_end[entry] = piece_closes[entry];
      piece_length[entry] = list_length[entry];
      piece_seq[entry] = sequence_next + 9'(list_new_index[entry]);
    end
  end

  // POINTERS AND COUNTS
  logic [4:0][3:0] count_after;
  logic [6:0] read_sum;
  logic [2:0] pushed_lengths;
  logic       column_done;
  logic       last_pending;

  assign read_sum = read_by_count[pieces_taken];
  assign pushed_bytes = beat_push ? 8'(beat_bytes) : 8'd0;
  assign pushed_lengths = beat_push ? packed_count : 3'd0;

  // Room in the next cycle, for the ready register. It counts this cycle's
  // cut, because the cutter starts a column a cycle after the first lengths
  // arrive and from then on holds a beat of strings in hand.
  logic [5:0] queue_next;

  assign pack_room = (byte_count <= 8'd96) && (queue_count <= 6'd28);
  assign queue_next = queue_count + 6'(pushed_lengths) - 6'(refill_count);

  // The room is judged for each number of pieces ahead of the take
  // decision, which then only selects.
  logic [4:0] room_by_count;

  always_comb begin
    for (int count = 0; count < 5; count++)
      room_by_count[count] = count_by_count[count] <= 8'd96;
  end

  assign pack_room_after = room_by_count[pieces_taken] && (queue_next <= 6'd28);

  assign column_done = column_active && last_pending && (byte_count == 8'd0) && (queue_count == 6'd0)
                       && (window_count == 4'd0) && !current_remaining_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
      write_byte <= '0;
      read_word <= '0;
      read_byte <= '0;
      byte_count <= '0;
      bytes_received <= '0;
      bytes_dealt <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      window_count <= '0;
    end else begin
      if (beat_push) begin
        write_byte <= write_sum[4:0];
        if (write_sum[5])
          write_word <= write_word_next;
      end
      read_byte <= read_sum[4:0];
      read_word <= read_word + read_sum[6:5];
      byte_count <= count_by_count[pieces_taken];
      bytes_received <= bytes_received + 16'(pushed_bytes);
      bytes_dealt <= bytes_dealt + 16'(consumed_by_count[pieces_taken]);
      queue_write <= queue_write + 5'(pushed_lengths);
      queue_read <= queue_read + 5'(refill_count);
      queue_count <= queue_count + 6'(pushed_lengths) - 6'(refill_count);
      window_count <= count_after[new_taken];
    end
  end

  logic start_push;

  assign start_push = beat_push && !beat_user[0] && beat_user[1];

  // Window shift by the strings taken. The window is clocked only while it
  // holds a string that may be taken or takes a refill, and places past
  // window_count are never read. The gate is placed by hand because
  // synthesis keeps most of the window on a multiplexer, and its enable
  // leaves out the take decision, which comes too late for a clock gate.
  logic window_enable;
  logic window_clock;

  assign window_enable = (column_active && (window_count != 4'd0)) || (refill_count != 3'd0);

  svb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int position = 0; position < 8; position++) begin
      window_length[position] <= extended_length[4'(position) + 4'(new_taken)];
      window_short[position] <= extended_short[4'(position) + 4'(new_taken)];
    end
  end

  // CURRENT STRING STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_remaining_valid <= 1'b0;
      current_remaining <= '0;
      current_short <= '0;
      current_slice <= '0;
    end else if (take[0]) begin
      current_remaining_valid <= !last_closes;
      current_remaining <= last_remaining;
      current_short <= last_short;
      current_slice <= last_slice;
    end
  end

  // SEQUENCE NUMBERS
  // The reorder buffer holds 512 views, and each row read frees four.
  // Every count is formed for each number of new strings, ahead of the
  // take decision.
  logic [4:0][8:0]  sequence_after;
  logic [4:0][9:0]  room_after;
  logic [4:0][19:0] dealt_after;

  always_comb begin
    for (int taken = 0; taken < 5; taken++) begin
      count_after[taken] = window_count + 4'(refill_count) - 4'(taken);
      sequence_after[taken] = sequence_next + 9'(taken);
      room_after[taken] = view_room - 10'(taken) + (row_read ? 10'd4 : 10'd0);
      dealt_after[taken] = strings_dealt + 20'(taken);
    end
  end

  // The slices a row has used, after this cycle's new strings.
  always_ff @(posedge clk) begin
    if (!rst_n)
      row_used <= '0;
    else if (new_taken != 3'd0)
      row_used <= used_after[new_taken];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_new_slice <= '0;
    else if (new_taken != 3'd0)
      last_new_slice <= new_slice[new_taken - 3'd1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_next <= '0;
      view_room <= 10'd512;
      strings_dealt <= '0;
    end else if (column_start) begin
      sequence_next <= '0;
      view_room <= 10'd512;
      strings_dealt <= '0;
    end else begin
      sequence_next <= sequence_after[new_taken];
      view_room <= room_after[new_taken];
      strings_dealt <= dealt_after[new_taken];
    end
  end

  // COLUMN CONTROL
  assign start_fire = start_pending && !column_active && start_allowed && !column_start;
  assign start_waiting = start_pending;
  assign start_waiting_next = start_push || (start_pending && !column_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      last_pending <= 1'b0;
      column_active <= 1'b0;
      column_start <= 1'b0;
      column_end <= 1'b0;
    end else begin
      column_start <= start_fire;
      column_end <= column_done;
      if (start_push)
        start_pending <= 1'b1;
      else if (column_start)
        start_pending <= 1'b0;
      if (beat_push && !beat_user[0] && beat_last)
        last_pending <= 1'b1;
      else if (column_done)
        last_pending <= 1'b0;
      if (column_start)
        column_active <= 1'b1;
      else if (column_done)
        column_active <= 1'b0;
    end
  end

endmodule
