// Gather packer that joins the bytes of a batch's views and counts their offsets.
module svb_gather_packer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Order records
  input  logic               record_valid,
  input  logic [1:0]         record_mode,
  input  logic               record_flagged,
  input  logic [1:0]         record_slice,
  input  logic [10:0]        record_length,
  input  logic               inline_valid,
  input  logic [95:0]        inline_bytes,
  input  logic               record_last,
  output logic [4:0]         record_count,
  output logic [3:0]         inline_count,

  // Returned beats
  input  logic [3:0]         gather_avail,
  input  logic               beat_valid,
  input  logic [255:0]       beat_data,
  input  logic [5:0]         beat_count,
  input  logic               beat_last,
  input  logic               beat_flag,
  output logic               beat_pop,

  // Pulls
  input  logic               pull_space,
  output logic               pull_want,
  output logic [1:0]         pull_slice,
  input  logic               pull_grant,

  // Data beats
  input  logic               data_take,
  output logic               data_valid,
  output logic [255:0]       data_bytes,
  output logic [5:0]         data_count,
  output logic               data_last,

  // Offset beats
  input  logic               offset_take,
  output logic               offset_valid,
  output logic [7:0][31:0]   offset_value,
  output logic [3:0]         offset_count,
  output logic [7:0]         offset_flagged,
  output logic               offset_last,

  // Status
  output logic               idle,
  output logic               view_gathered,
  output logic               view_flagged
);

  localparam logic [1:0] MODE_INLINE = 2'd0;
  localparam logic [1:0] MODE_PULLED = 2'd1;
  localparam int         RECORD_WIDTH = 2 + 1 + 2 + 11 + 1;

  // ORDER QUEUE
  // Twenty-four records cover the views in flight from the look-up to
  // their bytes, about fourteen cycles at one view a cycle, with room for
  // the bursts of one slice. A short view's own bytes wait beside them in
  // an inline queue of eight, written and read in the same order.
  localparam int ORDER_DEPTH = 24;
  localparam int INLINE_DEPTH = 8;

  logic [ORDER_DEPTH-1:0][RECORD_WIDTH-1:0] order_entry;
  logic [4:0]                   order_write;
  logic [4:0]                   order_read;
  logic [4:0]                   order_count;
  logic                         order_pop;
  logic [INLINE_DEPTH-1:0][95:0] inline_entry;
  logic [2:0]                   inline_write;
  logic [2:0]                   inline_read;
  logic [3:0]                   inline_queued;
  logic                         inline_push;
  logic                         inline_pop;

  function automatic logic [4:0] advance(input logic [4:0] pointer);
    advance = (pointer == 5'(ORDER_DEPTH - 1)) ? 5'd0 : pointer + 5'd1;
  endfunction

  assign record_count = order_count;
  assign inline_count = inline_queued;
  assign inline_push = inline_valid;

  for (genvar entry = 0; entry < ORDER_DEPTH; entry++) begin : g_order
    logic                    entry_enable;
    logic                    entry_clock;
    logic [RECORD_WIDTH-1:0] entry_data;

    assign entry_enable = record_valid && (order_write == 5'(entry));

    svb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= {record_mode, record_flagged, record_slice, record_length, record_last};
    end

    assign order_entry[entry] = entry_data;
  end

  for (genvar entry = 0; entry < INLINE_DEPTH; entry++) begin : g_inline
    logic        entry_enable;
    logic        entry_clock;
    logic [95:0] entry_data;

    assign entry_enable = inline_push && (inline_write == 3'(entry));

    svb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= inline_bytes;
    end

    assign inline_entry[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      inline_write <= '0;
      inline_read <= '0;
      inline_queued <= '0;
    end else begin
      if (record_valid)
        order_write <= advance(order_write);
      if (order_pop)
        order_read <= advance(order_read);
      order_count <= order_count + 5'(record_valid) - 5'(order_pop);
      if (inline_push)
        inline_write <= inline_write + 3'd1;
      if (inline_pop)
        inline_read <= inline_read + 3'd1;
      inline_queued <= inline_queued + 4'(inline_push) - 4'(inline_pop);
    end
  end

  // PULL ISSUE
  // Every pulled view returns exactly as many beats as its length fills,
  // flagged beats with no bytes when it fails the slice's checks, so the
  // pulls of a view and of the next follow each other without a wait. A
  // slice's beat may be pulled in the cycle that its announcement arrives.
  logic [4:0]        issue_pointer;
  logic [4:0]        issue_count;
  logic [1:0]        issue_mode;
  logic [1:0]        issue_slice;
  logic [10:0]       issue_length;
  logic [5:0]        issue_beats;
  logic              issue_started;
  logic [5:0]        issue_left;
  logic              issue_advance;
  logic [3:0][2:0]   gather_ready;
  logic [3:0]        beat_ready;
  logic [2:0]        outstanding;        // pulled, not yet packed

  assign {issue_mode, issue_slice, issue_length} = {order_entry[issue_pointer][RECORD_WIDTH-1 -: 2],
                                                    order_entry[issue_pointer][RECORD_WIDTH-4 -: 2],
                                                    order_entry[issue_pointer][RECORD_WIDTH-6 -: 11]};
  assign issue_beats = 6'((issue_length + 11'd31) >> 5);
  assign pull_slice = issue_slice;

  always_comb begin
    for (int slice = 0; slice < 4; slice++)
      beat_ready[slice] = (gather_ready[slice] != 3'd0) || gather_avail[slice];
  end

  assign pull_want = (issue_count != 5'd0) && (issue_mode == MODE_PULLED) && beat_ready[issue_slice] && pull_space;

  always_comb begin
    issue_advance = 1'b0;
    if (issue_count != 5'd0) begin
      if (issue_mode != MODE_PULLED)
        issue_advance = 1'b1;
      else if (pull_grant)
        issue_advance = issue_started ? (issue_left == 6'd1) : (issue_beats == 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= '0;
      issue_count <= '0;
      outstanding <= '0;
      issue_started <= 1'b0;
      issue_left <= '0;
      for (int slice = 0; slice < 4; slice++)
        gather_ready[slice] <= '0;
    end else begin
      if (issue_advance)
        issue_pointer <= advance(issue_pointer);
      issue_count <= issue_count + 5'(record_valid) - 5'(issue_advance);
      if (issue_advance) begin
        issue_started <= 1'b0;
      end else if (pull_grant) begin
        if (!issue_started) begin
          issue_started <= 1'b1;
          issue_left <= issue_beats - 6'd1;
        end else begin
          issue_left <= issue_left - 6'd1;
        end
      end
      outstanding <= outstanding + 3'(pull_grant) - 3'(beat_pop);
      for (int slice = 0; slice < 4; slice++)
        gather_ready[slice] <= gather_ready[slice] + 3'(gather_avail[slice])
                               - 3'(pull_grant && issue_slice == 2'(slice));
    end
  end

  // CHUNK SELECTION
  // A short view gives its inline bytes, a long view one landed beat a
  // cycle, and a failed view nothing.
  logic [1:0]   head_mode;
  logic         head_flagged;
  logic [3:0]   head_count;
  logic [95:0]  head_bytes;
  logic         head_last;
  logic         chunk_ready;
  logic [255:0] chunk_data;
  logic [5:0]   chunk_count;
  logic         chunk_view_end;
  logic         chunk_flag;
  logic         flush_pending;
  logic         offset_free;
  logic         first_waiting;     // first offset of a beat still in running_total
  logic         first_last;
  logic         consume;

  assign head_mode = order_entry[order_read][RECORD_WIDTH-1 -: 2];
  assign head_flagged = order_entry[order_read][RECORD_WIDTH-3];
  assign head_count = order_entry[order_read][RECORD_WIDTH-16 +: 4];
  assign head_bytes = inline_entry[inline_read];
  assign head_last = order_entry[order_read][0];

  always_comb begin
    if (head_mode == MODE_PULLED) begin
      chunk_ready = beat_valid;
      chunk_data = beat_data;
      chunk_count = beat_flag ? 6'd0 : beat_count;
      chunk_view_end = beat_last;
      chunk_flag = beat_flag;
    end else if (head_mode == MODE_INLINE) begin
      chunk_ready = 1'b1;
      chunk_data = {160'd0, head_bytes};
      chunk_count = 6'(head_count);
      chunk_view_end = 1'b1;
      chunk_flag = 1'b0;
    end else begin
      chunk_ready = 1'b1;
      chunk_data = '0;
      chunk_count = '0;
      chunk_view_end = 1'b1;
      chunk_flag = head_flagged;
    end
  end

  assign offset_free = !offset_valid || offset_take;
  assign consume = (order_count != 5'd0) && chunk_ready && (!data_valid || data_take) && !flush_pending
                   && !(first_waiting && (!offset_free || first_last));
  assign beat_pop = consume && (head_mode == MODE_PULLED);
  assign order_pop = consume && chunk_view_end;
  assign inline_pop = order_pop && (head_mode == MODE_INLINE);

  // DATA ACCUMULATOR
  logic [31:0][7:0] residue;
  logic [4:0]       residue_count;
  logic [511:0]     doubled;
  logic [31:0][7:0] rotated;
  logic [31:0][7:0] low_part;
  logic [5:0]       total;
  logic             emit;
  logic             flush;

  assign doubled = {chunk_data, chunk_data};
  assign rotated = doubled[9'd256 - {1'b0, residue_count, 3'b000} +: 256];
  assign total = 6'(residue_count) + chunk_count;
  assign emit = consume && total[5];
  assign flush = flush_pending && (!data_valid || data_take);

  always_comb begin
    for (int lane = 0; lane < 32; lane++)
      low_part[lane] = (5'(lane) < residue_count) ? residue[lane] : rotated[lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_count <= '0;
      flush_pending <= 1'b0;
    end else if (flush) begin
      residue_count <= '0;
      flush_pending <= 1'b0;
    end else if (consume) begin
      residue_count <= total[4:0];
      flush_pending <= order_pop && head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (consume)
      residue <= emit ? rotated : low_part;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else if (!data_valid || data_take) begin
      data_valid <= emit || flush;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      data_bytes <= low_part;
      data_count <= 6'd32;
      data_last <= 1'b0;
    end else if (flush) begin
      data_bytes <= residue;
      data_count <= 6'(residue_count);
      data_last <= 1'b1;
    end
  end

  // OFFSETS
  // The running total gives each view's end offset in the batch's data.
  // Offsets collect in the output register, which is offered once eight
  // are in or the batch ends. While a beat waits for pl_, the first view
  // of the next beat may still pack. Its end offset stays in running_total
  // and moves to the register as the waiting beat leaves, and packing stops
  // until then. The stop is decided from registers alone, to keep the head
  // view's fields off the wide packing enables.
  logic [31:0] running_total;
  logic [31:0] view_end_offset;
  logic [2:0]  slot;
  logic        view_closes;
  logic        first_pop;
  logic        first_held;
  logic        first_close;        // held offset ends its batch
  logic        first_flagged;
  logic        offset_emit;

  // Carry select: only the low bits wait for the chunk's count
  logic [6:0]  low_sum;
  logic [25:0] high_next;

  assign low_sum = {1'b0, running_total[5:0]} + {1'b0, chunk_count};
  assign high_next = running_total[31:6] + 26'd1;
  assign view_end_offset = {low_sum[6] ? high_next : running_total[31:6], low_sum[5:0]};
  assign view_closes = (slot == 3'd7) || head_last;
  assign first_pop = order_pop && (slot == 3'd0);
  assign first_held = first_pop && !offset_free;
  assign first_close = first_waiting && first_last && offset_free;
  assign offset_emit = (order_pop && view_closes && !first_held) || first_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_total <= '0;
      slot <= '0;
    end else begin
      if (consume || first_close)
        running_total <= (first_close || (order_pop && head_last && !first_held)) ? 32'd0 : view_end_offset;
      if (order_pop)
        slot <= view_closes ? 3'd0 : slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_waiting <= 1'b0;
    else
      first_waiting <= !offset_free && (first_waiting || first_pop);
  end

  always_ff @(posedge clk) begin
    if (first_pop) begin
      first_flagged <= chunk_flag;
      first_last <= head_last;
    end
    if (offset_free && (first_waiting || first_pop)) begin
      offset_value[0] <= first_waiting ? running_total : view_end_offset;
      offset_flagged[0] <= first_waiting ? first_flagged : chunk_flag;
    end
    if (order_pop && slot != 3'd0) begin
      offset_value[slot] <= view_end_offset;
      offset_flagged[slot] <= chunk_flag;
    end
    if (offset_emit) begin
      offset_count <= {1'b0, slot} + 4'd1;
      offset_last <= first_close || head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else if (!offset_valid || offset_take) begin
      offset_valid <= offset_emit;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_gathered <= 1'b0;
      view_flagged <= 1'b0;
    end else begin
      view_gathered <= order_pop;
      view_flagged <= order_pop && chunk_flag;
    end
  end

  assign idle = (order_count == 5'd0) && !record_valid && !flush_pending && !data_valid && !offset_valid
                && (outstanding == 3'd0);

endmodule
