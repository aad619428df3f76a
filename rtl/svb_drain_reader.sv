// Drain reader that moves closed slots from the banks into the drain FIFO.
module svb_drain_reader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Closing slots
  input  logic             close_event,
  input  logic [2:0]       close_slot,
  input  logic [7:0][10:0] fill,
  input  logic [7:0][17:0] owner_index,
  output logic             drained_event,
  output logic [2:0]       drained_slot,
  output logic [5:0]       drained_bytes,

  // Bank read
  output logic             read_request,
  output logic [7:0]       read_row,
  input  logic             read_grant,
  input  logic [255:0]     bank_data,

  // Drain FIFO
  input  logic             pull,
  input  logic             pop,
  output logic             head_valid,
  output logic [255:0]     head_data,
  output logic [5:0]       head_count,
  output logic             head_last,
  output logic [17:0]      head_index,
  output logic             beat_added,
  output logic             added_last
);

  // CLOSED SLOT QUEUE
  logic [7:0][2:0]   queue;
  logic [2:0]        queue_write;
  logic [2:0]        queue_read;
  logic [3:0]        queue_count;
  logic              queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (close_event)
        queue_write <= queue_write + 3'd1;
      if (queue_pop)
        queue_read <= queue_read + 3'd1;
      if (close_event && !queue_pop)
        queue_count <= queue_count + 4'd1;
      else if (queue_pop && !close_event)
        queue_count <= queue_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (close_event)
      queue[queue_write] <= close_slot;
  end

  // READ SEQUENCE
  // A credit comes back with the pull, which pops the FIFO in the same
  // cycle, so a read may take the credit at once and reaches the FIFO two
  // cycles later.
  logic              active;
  logic [2:0]        active_slot;
  logic [17:0]       active_index;
  logic [4:0]        row;
  logic [10:0]       remaining;
  logic [2:0]        credits;
  logic [5:0]        beat_count;
  logic              beat_last;

  assign beat_last = (remaining <= 11'd32);
  assign beat_count = beat_last ? remaining[5:0] : 6'd32;
  assign queue_pop = !active && (queue_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_slot <= '0;
      row <= '0;
      remaining <= '0;
      credits <= 3'd4;
    end else begin
      if (queue_pop) begin
        active <= 1'b1;
        active_slot <= queue[queue_read];
        active_index <= owner_index[queue[queue_read]];
        row <= '0;
        remaining <= fill[queue[queue_read]];
      end else if (read_grant) begin
        row <= row + 5'd1;
        remaining <= remaining - {5'd0, beat_count};
        if (beat_last)
          active <= 1'b0;
      end

      if (read_grant && !pull)
        credits <= credits - 3'd1;
      else if (pull && !read_grant)
        credits <= credits + 3'd1;
    end
  end

  assign read_request = active && ((credits != 3'd0) || pull);
  assign read_row = {active_slot, row};

  // The slot is free once its last beat has left the banks
  assign drained_event = read_grant && beat_last;
  assign drained_slot = active_slot;
  assign drained_bytes = beat_count;

  // READ DATA TAGS
  logic              tag_valid [2];
  logic [5:0]        tag_count [2];
  logic              tag_last [2];
  logic [17:0]       tag_index [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
    end else begin
      tag_valid[0] <= read_grant;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      tag_count[0] <= beat_count;
      tag_last[0] <= beat_last;
      tag_index[0] <= active_index;
    end
    if (tag_valid[0]) begin
      tag_count[1] <= tag_count[0];
      tag_last[1] <= tag_last[0];
      tag_index[1] <= tag_index[0];
    end
  end

  // DRAIN FIFO
  logic [280:0]      head_entry;

  svb_flop_fifo #(
    .ENTRIES (4),
    .WIDTH   (281)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (tag_valid[1]),
    .push       (tag_valid[1]),
    .push_data  ({tag_index[1], tag_last[1], tag_count[1], bank_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_entry)
  );

  assign {head_index, head_last, head_count, head_data} = head_entry;

  // A beat is announced as its read is granted, two cycles before it
  // enters the FIFO, because no pull can pop it sooner than four cycles
  // after the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_added <= 1'b0;
      added_last <= 1'b0;
    end else begin
      beat_added <= read_grant;
      added_last <= read_grant && beat_last;
    end
  end

endmodule
