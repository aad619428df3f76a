// Append packer that stages lane pieces and writes long strings into the open slot.
module svb_append_packer #(
  parameter int STAGE_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Registered lane
  input  logic         lane_valid,
  input  logic [255:0] lane_data,
  input  logic [4:0]   lane_first,
  input  logic [5:0]   lane_count,
  input  logic         lane_start,
  input  logic         lane_end,
  input  logic [15:0]  lane_length,
  input  logic [8:0]   lane_seq,
  output logic         lane_pop,
  output logic [5:0]   lane_pop_count,

  // Column and configuration
  input  logic [10:0]  cfg_limit,
  input  logic [31:0]  cfg_index_base,
  input  logic         col_start,
  input  logic         col_end,
  output logic         col_done,

  // Spares and table
  input  logic         grant_valid,
  input  logic [17:0]  grant_index,
  output logic         refill_req,
  output logic         tbl_valid,
  output logic [1:0]   tbl_op,
  output logic [17:0]  tbl_index,
  output logic [2:0]   tbl_slot,
  output logic [10:0]  tbl_fill,

  // Slot state
  input  logic         free_valid,
  input  logic [2:0]   free_slot,
  output logic         open_event,
  output logic [2:0]   open_event_slot,
  output logic [17:0]  open_event_index,
  output logic         fill_update,
  output logic [2:0]   fill_update_slot,
  output logic [10:0]  fill_update_value,
  output logic         close_event,
  output logic [2:0]   close_event_slot,
  output logic         commit_update,
  output logic [2:0]   commit_update_slot,
  output logic [10:0]  commit_update_value,

  // Gather flush
  input  logic         flush_req,
  input  logic [2:0]   flush_slot,

  // Pipeline control
  input  logic         advance,
  input  logic         view_room,

  // Pieces to the view former
  output logic         piece_valid,
  output logic [255:0] piece_data,
  output logic [4:0]   piece_first,
  output logic [5:0]   piece_count,
  output logic         piece_start,
  output logic         piece_end,
  output logic [1:0]   piece_kind,
  output logic [15:0]  piece_length,
  output logic [8:0]   piece_seq,
  output logic [4:0]   piece_got,
  output logic [9:0]   piece_offset,
  output logic [31:0]  piece_buffer_index,

  // Bank write
  output logic         write_valid,
  output logic [1:0]   write_bank_enable,
  output logic [7:0]   write_row [2],
  output logic [127:0] write_data [2]
);

  localparam logic [1:0] KIND_SHORT = 2'd0;
  localparam logic [1:0] KIND_LONG = 2'd1;
  localparam logic [1:0] KIND_REJECTED = 2'd2;

  localparam logic [1:0] OP_PIECE = 2'd0;
  localparam logic [1:0] OP_CLOSE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;

  localparam logic [1:0] TABLE_OPEN = 2'd0;
  localparam logic [1:0] TABLE_CLOSE = 2'd1;
  localparam logic [1:0] TABLE_UNUSED = 2'd2;

  localparam int ENTRY_WIDTH = 296;

  typedef enum logic [2:0] {
    COLUMN_RUN,
    COLUMN_CLOSE,
    COLUMN_WAIT,
    COLUMN_RELEASE,
    COLUMN_DONE
  } column_state_t;

  // CLASSIFY
  logic [10:0]            limit;
  logic [1:0]             string_kind;
  logic [1:0]             lane_kind;

  always_comb begin
    if (cfg_limit < 11'd12)
      limit = 11'd12;
    else if (cfg_limit > 11'd1024)
      limit = 11'd1024;
    else
      limit = cfg_limit;
  end

  always_comb begin
    lane_kind = string_kind;
    if (lane_start) begin
      if (lane_length <= 16'd12)
        lane_kind = KIND_SHORT;
      else if (lane_length > {5'd0, limit})
        lane_kind = KIND_REJECTED;
      else
        lane_kind = KIND_LONG;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      string_kind <= KIND_SHORT;
    else if (lane_valid)
      string_kind <= lane_kind;
  end

  // STAGING
  // A piece that finds the staging empty is taken straight from the lane
  // register, so its credit returns a cycle earlier. The entry is loaded on
  // every lane cycle to keep the packer decision off the clock gate enables.
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRY_WIDTH-1:0] lane_entry;
  logic                   stage_valid;
  logic [ENTRY_WIDTH-1:0] stage_entry;
  logic                   stage_push;
  logic                   stage_pop;
  logic [255:0]           head_data;
  logic [4:0]             head_first;
  logic [5:0]             head_count;
  logic                   head_start;
  logic                   head_end;
  logic [1:0]             head_kind;
  logic [15:0]            head_length;
  logic [8:0]             head_seq;
  logic                   pop;

  assign lane_entry = {lane_seq, lane_length, lane_kind, lane_end, lane_start, lane_count, lane_first, lane_data};
  assign stage_push = lane_valid && (stage_valid || !pop);
  assign stage_pop = pop && stage_valid;

  svb_flop_fifo #(
    .ENTRIES (STAGE_ENTRIES),
    .WIDTH   (ENTRY_WIDTH)
  ) u_staging (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (lane_valid),
    .push       (stage_push),
    .push_data  (lane_entry),
    .pop        (stage_pop),
    .head_valid (stage_valid),
    .head_data  (stage_entry)
  );

  assign head_valid = stage_valid || lane_valid;
  assign head_entry = stage_valid ? stage_entry : lane_entry;

  assign {head_seq, head_length, head_kind, head_end, head_start, head_count, head_first, head_data} = head_entry;

  assign lane_pop = pop;
  assign lane_pop_count = head_count;

  // DECISION STATE
  logic [10:0]            cursor;
  logic [10:0]            room;
  logic                   open_valid;
  logic [2:0]             open_slot;
  logic [17:0]            open_index;
  logic [31:0]            open_buffer_index;
  logic [4:0]             got;
  logic [1:0]             spare_count;
  logic [17:0]            spare_index [2];
  logic [31:0]            spare_buffer_index [2];
  logic                   flush_pending;
  logic [2:0]             flush_pending_slot;
  logic                   column_end_pending;
  column_state_t          column_state;
  logic                   long_active;       // a long string is part way in

  // DECISION
  logic                   head_long;
  logic                   needs_slot;
  logic                   issue;
  logic [1:0]             issue_op;
  logic                   open_now;
  logic                   close_now;
  logic                   release_now;
  logic                   flush_now;
  logic                   flush_drop;
  logic [10:0]            piece_cursor;
  logic [10:0]            cursor_after;
  logic [10:0]            room_after;
  logic [4:0]             piece_got_now;
  logic [5:0]             got_sum;
  logic                   pipeline_empty;

  assign head_long = (head_kind == KIND_LONG);
  assign needs_slot = head_start && head_long && (!open_valid || (head_length > {5'd0, room}));
  assign pipeline_empty = !head_valid;

  always_comb begin
    issue = 1'b0;
    issue_op = OP_PIECE;
    open_now = 1'b0;
    close_now = 1'b0;
    release_now = 1'b0;
    flush_now = 1'b0;
    flush_drop = 1'b0;
    pop = 1'b0;

    if (advance) begin
      if (flush_pending) begin
        if (open_valid && (flush_pending_slot == open_slot)) begin
          flush_now = 1'b1;
          issue = 1'b1;
          issue_op = OP_FLUSH;
        end else begin
          flush_drop = 1'b1;
        end
      end else if (column_state == COLUMN_CLOSE) begin
        if (open_valid) begin
          close_now = 1'b1;
          issue = 1'b1;
          issue_op = OP_CLOSE;
        end
      end else if (column_state == COLUMN_RELEASE) begin
        release_now = (spare_count != 2'd0);
      end else if (!head_valid && open_valid && (room < 11'd256) && !long_active) begin
        close_now = 1'b1;
        issue = 1'b1;
        issue_op = OP_CLOSE;
      end else if (head_valid && view_room) begin
        if (needs_slot && open_valid) begin
          close_now = 1'b1;
          issue = 1'b1;
          issue_op = OP_CLOSE;
        end else if (needs_slot) begin
          if ((spare_count != 2'd0) && free_valid) begin
            open_now = 1'b1;
            pop = 1'b1;
            issue = 1'b1;
          end
        end else begin
          pop = 1'b1;
          issue = 1'b1;
        end
      end
    end
  end

  // FULL SLOT
  // A slot with less than 256 bytes of room closes in the first idle
  // cycle after its last string is in, so that it drains while another
  // slice takes the input rather than when this slice's next long string
  // arrives and finds no room.
  always_ff @(posedge clk) begin
    if (!rst_n || col_start)
      long_active <= 1'b0;
    else if (pop && head_long)
      long_active <= !head_end;
  end

  // Cursor for the piece and after it
  always_comb begin
    piece_cursor = open_now ? 11'd0 : cursor;
    if (open_now) begin
      cursor_after = {5'd0, head_count};
      room_after = 11'd1024 - {5'd0, head_count};
    end else begin
      cursor_after = cursor + {5'd0, head_count};
      room_after = room - {5'd0, head_count};
    end
  end

  assign piece_got_now = head_start ? 5'd0 : got;
  assign got_sum = {1'b0, piece_got_now} + head_count;

  // DECISION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor <= '0;
      room <= 11'd1024;
      open_valid <= 1'b0;
      open_slot <= '0;
      open_index <= '0;
      open_buffer_index <= '0;
      got <= '0;
      spare_count <= '0;
      flush_pending <= 1'b0;
      flush_pending_slot <= '0;
      column_end_pending <= 1'b0;
      column_state <= COLUMN_RUN;
    end else if (col_start) begin
      cursor <= '0;
      room <= 11'd1024;
      open_valid <= 1'b0;
      got <= '0;
      spare_count <= '0;
      flush_pending <= 1'b0;
      column_end_pending <= 1'b0;
      column_state <= COLUMN_RUN;
    end else begin
      // Cursor
      if (pop && head_long) begin
        cursor <= cursor_after;
        room <= room_after;
      end
      if (pop)
        got <= (got_sum > 6'd16) ? 5'd16 : got_sum[4:0];

      // Open slot
      if (open_now) begin
        open_valid <= 1'b1;
        open_slot <= free_slot;
        open_index <= spare_index[0];
        open_buffer_index <= spare_buffer_index[0];
      end else if (close_now) begin
        open_valid <= 1'b0;
      end

      // Spares
      if (grant_valid) begin
        if (open_now || release_now)
          spare_count <= spare_count;
        else
          spare_count <= spare_count + 2'd1;
      end else if (open_now || release_now) begin
        spare_count <= spare_count - 2'd1;
      end

      // Flush
      if (flush_req) begin
        flush_pending <= 1'b1;
        flush_pending_slot <= flush_slot;
      end else if (flush_now || flush_drop) begin
        flush_pending <= 1'b0;
      end

      // Column end
      if (col_end)
        column_end_pending <= 1'b1;
      case (column_state)
        COLUMN_RUN: begin
          if (column_end_pending && pipeline_empty)
            column_state <= COLUMN_CLOSE;
        end
        COLUMN_CLOSE: begin
          if (!open_valid)
            column_state <= COLUMN_WAIT;
        end
        COLUMN_WAIT: begin
          if (spare_count == 2'd2)
            column_state <= COLUMN_RELEASE;
        end
        COLUMN_RELEASE: begin
          if (spare_count == 2'd0)
            column_state <= COLUMN_DONE;
        end
        default: begin
          column_end_pending <= 1'b0;
          column_state <= COLUMN_RUN;
        end
      endcase
    end
  end

  // Spare store, kept as two registers shifted on every take
  always_ff @(posedge clk) begin
    if (open_now || release_now) begin
      spare_index[0] <= spare_index[1];
      spare_buffer_index[0] <= spare_buffer_index[1];
      if (grant_valid) begin
        if (spare_count == 2'd1) begin
          spare_index[0] <= grant_index;
          spare_buffer_index[0] <= cfg_index_base + {14'd0, grant_index};
        end else begin
          spare_index[1] <= grant_index;
          spare_buffer_index[1] <= cfg_index_base + {14'd0, grant_index};
        end
      end
    end else if (grant_valid) begin
      if (spare_count == 2'd0) begin
        spare_index[0] <= grant_index;
        spare_buffer_index[0] <= cfg_index_base + {14'd0, grant_index};
      end else begin
        spare_index[1] <= grant_index;
        spare_buffer_index[1] <= cfg_index_base + {14'd0, grant_index};
      end
    end
  end

  // TABLE AND REFILL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid <= 1'b0;
      refill_req <= 1'b0;
      col_done <= 1'b0;
    end else begin
      tbl_valid <= open_now || close_now || release_now;
      refill_req <= open_now;
      col_done <= (column_state == COLUMN_DONE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_op <= TABLE_OPEN;
      tbl_index <= '0;
      tbl_slot <= '0;
      tbl_fill <= '0;
    end else if (open_now) begin
      tbl_op <= TABLE_OPEN;
      tbl_index <= spare_index[0];
      tbl_slot <= free_slot;
      tbl_fill <= '0;
    end else if (close_now) begin
      tbl_op <= TABLE_CLOSE;
      tbl_index <= open_index;
      tbl_slot <= open_slot;
      tbl_fill <= cursor;
    end else if (release_now) begin
      tbl_op <= TABLE_UNUSED;
      tbl_index <= spare_index[0];
      tbl_slot <= '0;
      tbl_fill <= '0;
    end
  end

  // SLOT EVENTS FROM THE DECISION
  assign open_event = open_now;
  assign open_event_slot = free_slot;
  assign open_event_index = spare_index[0];
  assign fill_update = pop && head_long;
  assign fill_update_slot = open_now ? free_slot : open_slot;
  assign fill_update_value = cursor_after;

  // ROTATE STAGE
  logic                   rotate_valid;
  logic [1:0]             rotate_op;
  logic                   rotate_pack;
  logic [2:0]             rotate_slot;
  logic [10:0]            rotate_cursor;
  logic                   stage_clock;
  logic                   piece_enable;
  logic                   piece_clock;

  svb_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  // Piece fields load only while the head is valid. The pop would be
  // tighter, but it would bring the packer decision onto a clock gate enable.
  assign piece_enable = advance && head_valid;

  svb_clock_gate u_gate_piece (
    .clk         (clk),
    .enable      (piece_enable),
    .test_enable (scan_en),
    .gated_clk   (piece_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      rotate_valid <= 1'b0;
    else if (advance)
      rotate_valid <= issue;
  end

  always_ff @(posedge stage_clock) begin
    rotate_op <= issue_op;
    rotate_pack <= (issue_op == OP_PIECE) && head_long;
    rotate_slot <= (issue_op == OP_PIECE) ? (open_now ? free_slot : open_slot) : open_slot;
    rotate_cursor <= (issue_op == OP_PIECE) ? piece_cursor : cursor;
  end

  always_ff @(posedge piece_clock) begin
    piece_data <= head_data;
    piece_first <= head_first;
    piece_count <= head_count;
    piece_start <= head_start;
    piece_end <= head_end;
    piece_kind <= head_kind;
    piece_length <= head_length;
    piece_seq <= head_seq;
    piece_got <= piece_got_now;
    piece_offset <= piece_cursor[9:0];
    piece_buffer_index <= open_now ? spare_buffer_index[0] : open_buffer_index;
  end

  assign piece_valid = rotate_valid && (rotate_op == OP_PIECE);

  // Rotate the piece to its place in the word buffer
  logic [4:0]             rotate_amount;
  logic [511:0]           doubled;
  logic [255:0]           rotated;
  logic [47:0]            byte_mask;
  logic [5:0]             piece_stop;

  assign rotate_amount = 5'(rotate_cursor[3:0]) - piece_first;
  assign doubled = {piece_data, piece_data};
  assign rotated = doubled[(9'd256 - {rotate_amount, 3'b000}) +: 256];
  assign piece_stop = {2'b00, rotate_cursor[3:0]} + piece_count;

  always_comb begin
    for (int position = 0; position < 48; position++)
      byte_mask[position] = (6'(position) >= {2'b00, rotate_cursor[3:0]}) && (6'(position) < piece_stop);
  end

  // MERGE STAGE
  logic                   merge_valid;
  logic [1:0]             merge_op;
  logic                   merge_pack;
  logic [2:0]             merge_slot;
  logic [10:0]            merge_cursor;
  logic [5:0]             merge_stop;
  logic [255:0]           merge_rotated;
  logic [47:0]            merge_mask;
  logic                   merge_enable;
  logic                   merge_clock;
  logic                   rotated_enable;
  logic                   rotated_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_valid <= 1'b0;
    else if (advance)
      merge_valid <= rotate_valid;
  end

  // Rotated bytes are used only by long strings' pieces
  assign merge_enable = advance && rotate_valid;
  assign rotated_enable = merge_enable && rotate_pack;

  svb_clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  svb_clock_gate u_gate_rotated (
    .clk         (clk),
    .enable      (rotated_enable),
    .test_enable (scan_en),
    .gated_clk   (rotated_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_op <= rotate_op;
    merge_pack <= rotate_pack;
    merge_slot <= rotate_slot;
    merge_cursor <= rotate_cursor;
  end

  always_ff @(posedge rotated_clock) begin
    merge_stop <= piece_stop;
    merge_rotated <= rotated;
    merge_mask <= byte_mask;
  end

  // Merge into the word buffer
  logic [47:0][7:0]       word_buffer;
  logic [47:0][7:0]       merged;
  logic [47:0][7:0]       word_buffer_next;
  logic [31:0][7:0]       rotated_bytes;
  logic [15:0][7:0]       padded;
  logic [1:0]             full_words;
  logic [5:0]             word;
  logic [6:0]             word_after;
  logic                   buffer_enable;
  logic                   buffer_clock;

  assign rotated_bytes = merge_rotated;
  assign word = merge_cursor[9:4];

  always_comb begin
    for (int position = 0; position < 48; position++)
      merged[position] = merge_mask[position] ? rotated_bytes[position % 32] : word_buffer[position];
    for (int position = 0; position < 16; position++)
      padded[position] = (4'(position) < merge_cursor[3:0]) ? word_buffer[position] : 8'd0;
  end

  always_comb begin
    if (merge_stop >= 6'd32)
      full_words = 2'd2;
    else if (merge_stop >= 6'd16)
      full_words = 2'd1;
    else
      full_words = 2'd0;
    case (full_words)
      2'd2: word_buffer_next = {256'd0, merged[47:32]};
      2'd1: word_buffer_next = {128'd0, merged[47:16]};
      default: word_buffer_next = merged;
    endcase
  end

  assign word_after = {1'b0, word} + {5'd0, full_words};
  assign buffer_enable = advance && merge_valid && merge_pack;

  svb_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    word_buffer <= word_buffer_next;
  end

  // Words to the banks
  logic                   merge_write;
  logic                   merge_second;
  logic [127:0]           first_word;
  logic [127:0]           second_word;
  logic [10:0]            merge_committed;

  always_comb begin
    if (merge_op == OP_PIECE) begin
      merge_write = merge_valid && merge_pack && (full_words != 2'd0);
      merge_second = (full_words == 2'd2);
      first_word = merged[15:0];
      second_word = merged[31:16];
      merge_committed = {word_after, 4'd0};
    end else begin
      merge_write = merge_valid && (merge_cursor[3:0] != 4'd0);
      merge_second = 1'b0;
      first_word = padded;
      second_word = merged[31:16];
      merge_committed = merge_cursor;
    end
  end

  // WRITE STAGE
  logic                   store_valid;
  logic [1:0]             store_op;
  logic [2:0]             store_slot;
  logic                   store_commit;
  logic [10:0]            store_committed;
  logic                   store_enable;
  logic                   store_clock;
  logic                   write_enable;
  logic                   write_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      write_valid <= 1'b0;
      write_bank_enable <= '0;
    end else if (advance) begin
      store_valid <= merge_valid;
      write_valid <= merge_write;
      if (!merge_write)
        write_bank_enable <= 2'b00;
      else if (!merge_second)
        write_bank_enable <= word[0] ? 2'b10 : 2'b01;
      else
        write_bank_enable <= 2'b11;
    end
  end

  // Bank words load only for a write
  assign store_enable = advance && merge_valid;
  assign write_enable = advance && merge_write;

  svb_clock_gate u_gate_store (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clock)
  );

  svb_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge store_clock) begin
    store_op <= merge_op;
    store_slot <= merge_slot;
    store_commit <= (merge_op != OP_PIECE) || merge_pack;
    store_committed <= merge_committed;
  end

  always_ff @(posedge write_clock) begin
    if (word[0]) begin
      write_data[1] <= first_word;
      write_data[0] <= second_word;
      write_row[1] <= {merge_slot, word[5:1]};
      write_row[0] <= {merge_slot, word[5:1] + 5'd1};
    end else begin
      write_data[0] <= first_word;
      write_data[1] <= second_word;
      write_row[0] <= {merge_slot, word[5:1]};
      write_row[1] <= {merge_slot, word[5:1]};
    end
  end

  // SLOT EVENTS FROM THE WRITE STAGE
  assign close_event = advance && store_valid && (store_op == OP_CLOSE);
  assign close_event_slot = store_slot;
  assign commit_update = advance && store_valid && store_commit;
  assign commit_update_slot = store_slot;
  assign commit_update_value = store_committed;

endmodule
