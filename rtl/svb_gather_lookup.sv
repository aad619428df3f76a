// Gather look-up that checks each view and sends long views to their slice.
module svb_gather_lookup (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Gather beats
  input  logic              beat_push,
  input  logic [255:0]      beat_data,
  input  logic              beat_two_views,
  input  logic              beat_last,
  output logic              gather_room,
  output logic              gather_room_after,

  // Column configuration
  input  logic [10:0]       limit,
  input  logic [31:0]       index_base,
  input  logic [6:0]        column_number,
  input  logic [18:0]       given_count,

  // Descriptor table
  output logic              lookup_valid,
  output logic [7:0]        lookup_address,
  input  logic              lookup_accept,
  input  logic [33:0]       lookup_entry,

  // Gather requests
  input  logic [3:0]        slice_gq_credit,
  output logic [3:0]        gq_valid,
  output logic [2:0]        gq_slot,
  output logic [17:0]       gq_index,
  output logic [9:0]        gq_offset,
  output logic [10:0]       gq_length,

  // Order records
  input  logic [4:0]        record_count,
  input  logic [3:0]        inline_count,
  output logic              record_valid,
  output logic [1:0]        record_mode,
  output logic              record_flagged,
  output logic [1:0]        record_slice,
  output logic [10:0]       record_length,
  output logic              inline_valid,
  output logic [95:0]       inline_bytes,
  output logic              record_last,

  // Pack progress
  input  logic [15:0]       bytes_received,
  input  logic              start_pending,
  input  logic [15:0]       bytes_dealt,
  input  logic [3:0][7:0]   pieces_dealt,
  input  logic [3:0][7:0]   pieces_done,

  // Status
  output logic              busy,
  output logic              batch_open
);

  localparam logic [1:0] MODE_INLINE = 2'd0;
  localparam logic [1:0] MODE_PULLED = 2'd1;
  localparam logic [1:0] MODE_NONE = 2'd2;
  localparam int         RECORD_DEPTH = 24;
  localparam int         INLINE_DEPTH = 8;

  // VIEW QUEUE
  logic [3:0][128:0] view_entry;
  logic [1:0]        view_write;
  logic [1:0]        view_read;
  logic [2:0]        view_count;
  logic              two_views;
  logic              view_pop;
  logic [2:0]        view_pushes;

  assign two_views = beat_two_views;
  assign view_pushes = beat_push ? (two_views ? 3'd2 : 3'd1) : 3'd0;
  assign gather_room = view_count <= 3'd2;
  assign gather_room_after = beat_push ? (view_count == 3'd0) : gather_room;

  for (genvar entry = 0; entry < 4; entry++) begin : g_view
    logic         first_write;
    logic         second_write;
    logic         entry_enable;
    logic         entry_clock;
    logic [128:0] entry_next;
    logic [128:0] entry_data;

    assign first_write = beat_push && (view_write == 2'(entry));
    assign second_write = beat_push && two_views && (view_write + 2'd1 == 2'(entry));
    assign entry_enable = first_write || second_write;

    // The word is zero outside a write to this entry, so the pack beats
    // that pass the input register leave the entry's selection still.
    assign entry_next = ({129{first_write}} & {beat_last && !two_views, beat_data[127:0]})
                        | ({129{second_write}} & {beat_last, beat_data[255:128]});

    svb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= entry_next;
    end

    assign view_entry[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_write <= '0;
      view_read <= '0;
      view_count <= '0;
      batch_open <= 1'b0;
    end else begin
      view_write <= view_write + 2'(view_pushes);
      view_read <= view_read + 2'(view_pop);
      view_count <= view_count + view_pushes - 3'(view_pop);
      if (beat_push)
        batch_open <= !beat_last;
    end
  end

  // CLASSIFY
  logic [128:0] head;
  logic [31:0]  head_length;
  logic [31:0]  head_index;
  logic [31:0]  head_offset;
  logic [31:0]  head_n;

  assign head = view_entry[view_read];
  assign head_length = head[31:0];
  assign head_index = head[95:64];
  assign head_offset = head[127:96];
  assign head_n = head_index - index_base;

  logic        request_valid;
  logic        request_short;
  logic        request_long;
  logic        request_fits;
  logic [17:0] request_n;
  logic [9:0]  request_offset;
  logic [10:0] request_length;
  logic [95:0] request_bytes;
  logic        request_last;
  logic        request_advance;

  // LOOK-UP
  // Every long view that fits is read from the table. Whether its index is
  // among the last 256 given out is checked beside the read, which keeps
  // that compare off the issue path.
  logic        request_needs_lookup;
  logic        reading_valid;
  logic        reply_valid;
  logic        reading_lookup;
  logic        reply_lookup;
  logic        result_space;
  logic        inline_space;
  logic [1:0]  reading_mode;
  logic [1:0]  reply_mode;
  logic        credit_space;
  logic        fence_clear;
  logic [3:0][2:0] gq_credits;
  logic [3:0]      credit_returned;

  assign request_needs_lookup = request_long && request_fits;
  // Nothing waits after the table read. A view enters it only when the
  // packer's order queue has room for every view ahead of it, and a long
  // view only when every slice has a request credit left for it.
  assign result_space = (5'(record_count) + 5'(record_valid) + 5'(reading_valid) + 5'(reply_valid)) < 5'(RECORD_DEPTH)
                        && (!request_short || inline_space);
  // A short view's bytes also need a place in the packer's inline queue
  assign inline_space = inline_count < 4'(INLINE_DEPTH);

  // A credit counts in the cycle it arrives, a cycle before the count
  // takes it, which keeps four credits enough for one view a cycle.
  always_comb begin
    logic [2:0] reserved;
    reserved = 3'(reading_valid && reading_lookup) + 3'(reply_valid && reply_lookup);
    credit_space = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      if (gq_credits[slice] + 3'(credit_returned[slice]) <= reserved)
        credit_space = 1'b0;
    end
  end

  assign request_advance = request_valid && result_space && (!request_needs_lookup || (fence_clear && credit_space && lookup_accept));
  assign lookup_valid = request_valid && request_needs_lookup && result_space && credit_space && fence_clear;

  // GATHER FENCE
  // A long view may name a buffer that the pack beats ahead of it are
  // still opening. Unless packing has been quiet for four cycles, its
  // look-up waits until every byte received before it has been dealt,
  // every piece dealt by then has left the slices' staging, and four more
  // cycles have passed for the open to reach the table. While the next
  // column's start waits for the look-up, every byte of the ended column
  // has been dealt and the received count also holds the next column's
  // bytes, so the byte step passes.
  typedef enum logic [2:0] {
    FENCE_BYTES,
    FENCE_COUNT,
    FENCE_PIECES,
    FENCE_SETTLE,
    FENCE_CLEAR
  } fence_t;

  fence_t          fence_state;
  logic [15:0]     fence_bytes;
  logic [3:0][7:0] fence_pieces;
  logic [1:0]      fence_wait;
  logic            bytes_passed;
  logic            pieces_passed;
  logic            pieces_settled;
  logic [2:0]      quiet_cycles;
  logic            pack_quiet;
  logic            request_new;

  assign bytes_passed = (bytes_dealt - fence_bytes) < 16'h8000;
  assign pack_quiet = quiet_cycles == 3'd4;
  assign fence_clear = pack_quiet || (fence_state == FENCE_CLEAR && !request_new);

  always_comb begin
    pieces_passed = 1'b1;
    pieces_settled = bytes_dealt == bytes_received;
    for (int slice = 0; slice < 4; slice++) begin
      if ((pieces_done[slice] - fence_pieces[slice]) >= 8'h80)
        pieces_passed = 1'b0;
      if (pieces_done[slice] != pieces_dealt[slice])
        pieces_settled = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
      request_new <= 1'b0;
    end else begin
      request_new <= view_pop;
      if (!pieces_settled)
        quiet_cycles <= '0;
      else if (!pack_quiet)
        quiet_cycles <= quiet_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_state <= FENCE_CLEAR;
      fence_wait <= '0;
    end else if (request_new) begin
      fence_state <= FENCE_BYTES;
    end else begin
      case (fence_state)
        FENCE_BYTES: begin
          if (bytes_passed || start_pending)
            fence_state <= FENCE_COUNT;
        end
        // The piece counts trail the byte count by a cycle
        FENCE_COUNT: begin
          fence_state <= FENCE_PIECES;
        end
        FENCE_PIECES: begin
          if (pieces_passed) begin
            fence_state <= FENCE_SETTLE;
            fence_wait <= 2'd3;
          end
        end
        FENCE_SETTLE: begin
          fence_wait <= fence_wait - 2'd1;
          if (fence_wait == 2'd0)
            fence_state <= FENCE_CLEAR;
        end
        default: ;
      endcase
    end
  end

  // The fence counts have no reset and load apart from the state, so that
  // each loads only in its own step. The state leaves reset in
  // FENCE_CLEAR, which reads neither.
  always_ff @(posedge clk) begin
    if (request_new)
      fence_bytes <= bytes_received;
    if (fence_state == FENCE_COUNT && !request_new)
      fence_pieces <= pieces_dealt;
  end

  assign lookup_address = request_n[7:0];

  // A short view's bytes enter the packer's inline queue as the view
  // issues, three cycles ahead of its record. The queue is read in record
  // order, and its count then holds the views in flight.
  assign inline_valid = request_advance && request_short;
  assign inline_bytes = request_bytes;

  assign view_pop = (view_count != 3'd0) && (!request_valid || request_advance);

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else if (view_pop)
      request_valid <= 1'b1;
    else if (request_advance)
      request_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (view_pop) begin
      request_short <= head_length <= 32'd12;
      request_long <= (head_length > 32'd12) && (head_length <= 32'(limit));
      request_fits <= (head_n[31:18] == 14'd0) && (head_offset[31:10] == 22'd0);
      request_n <= head_n[17:0];
      request_offset <= head_offset[9:0];
      request_length <= head_length[10:0];
      request_bytes <= head[127:32];
      request_last <= head[128];
    end
  end

  // TABLE READ
  logic [17:0] reading_n;
  logic [9:0]  reading_offset;
  logic [10:0] reading_length;
  logic        reading_last;
  logic [17:0] reply_n;
  logic [9:0]  reply_offset;
  logic [10:0] reply_length;
  logic        reply_last;
  logic [18:0] reading_distance;
  logic        reading_in_range;

  // An index is served only when it is among the last 256 given out. The
  // count is taken as it stood the cycle before the table read, because a
  // grant's own table write is queued a cycle after the grant and the read
  // must not pass it.
  logic [18:0] given_before;
  logic [18:0] given_settled;

  always_ff @(posedge clk) begin
    given_before <= given_count;
    given_settled <= given_before;
  end

  assign reading_distance = given_settled - {1'b0, reading_n};
  assign reading_in_range = ({1'b0, reading_n} < given_settled) && (reading_distance <= 19'd256);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_valid <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      reading_valid <= request_advance;
      reply_valid <= reading_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_advance) begin
      reading_lookup <= request_needs_lookup;
      reading_mode <= request_short ? MODE_INLINE : MODE_NONE;
      reading_n <= request_n;
      reading_offset <= request_offset;
      reading_length <= request_length;
      reading_last <= request_last;
    end
    if (reading_valid) begin
      reply_lookup <= reading_lookup && reading_in_range;
      reply_mode <= reading_mode;
      reply_n <= reading_n;
      reply_offset <= reading_offset;
      reply_length <= reading_length;
      reply_last <= reading_last;
    end
  end

  // Tag check on the registered entry
  logic       reply_hit;
  logic [1:0] reply_slice;
  logic [2:0] reply_slot;

  assign reply_hit = reply_lookup && (lookup_entry[16:7] == reply_n[17:8]) && (lookup_entry[6:0] == column_number)
                 && (lookup_entry[33] || lookup_entry[27:17] != 11'd0);
  assign reply_slice = lookup_entry[32:31];
  assign reply_slot = lookup_entry[30:28];

  // DISPATCH
  logic [1:0] reply_result_mode;
  logic       reply_request;

  assign reply_result_mode = reply_hit ? MODE_PULLED : reply_mode;
  assign reply_request = reply_valid && reply_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
      gq_valid <= '0;
      record_valid <= 1'b0;
      for (int slice = 0; slice < 4; slice++)
        gq_credits[slice] <= 3'd4;
    end else begin
      credit_returned <= slice_gq_credit;
      record_valid <= reply_valid;
      for (int slice = 0; slice < 4; slice++) begin
        gq_valid[slice] <= reply_request && (reply_slice == 2'(slice));
        gq_credits[slice] <= gq_credits[slice] + 3'(credit_returned[slice])
                             - 3'(reply_request && (reply_slice == 2'(slice)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reply_valid) begin
      gq_slot <= reply_slot;
      gq_index <= reply_n;
      gq_offset <= reply_offset;
      gq_length <= reply_length;
      record_mode <= reply_result_mode;
      record_flagged <= (reply_mode == MODE_NONE) && !reply_hit;
      record_slice <= reply_slice;
      record_length <= reply_length;
      record_last <= reply_last;
    end
  end

  assign busy = (view_count != 3'd0) || request_valid || reading_valid || reply_valid || record_valid;

endmodule
