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
  output logic             beat_read,

  // Bank reads, one a bank
  output logic [1:0]       read_request,
  output logic             read_paired,       // bank 1 only with bank 0
  output logic [7:0]       read_row [2],
  input  logic [1:0]       read_grant,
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
  // Each bank is read on its own whenever the append leaves it free. Bank 0
  // leads and bank 1 follows, in the same cycle at the earliest, so a beat
  // is whole once its bank 1 half is granted. Credits count free FIFO
  // entries less the bank 0 reads in flight. A pull returns one in the
  // cycle it pops the FIFO, so a read may take it at once.
  logic              active;
  logic [2:0]        active_slot;
  logic [17:0]       active_index;
  logic [4:0]        last_row;
  logic [4:0]        last_bytes;         // 0 for a full last beat
  logic [4:0]        lead_row;
  logic              lead_done;
  logic [4:0]        follow_row;
  logic [2:0]        credits;
  logic [5:0]        beat_count;
  logic              beat_last;
  logic [10:0]       next_fill;

  assign next_fill = fill[queue[queue_read]];
  assign beat_last = (follow_row == last_row);
  assign beat_count = (beat_last && (last_bytes != 5'd0)) ? {1'b0, last_bytes} : 6'd32;
  assign queue_pop = !active && (queue_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_slot <= '0;
      last_row <= '0;
      last_bytes <= '0;
      lead_row <= '0;
      lead_done <= 1'b0;
      follow_row <= '0;
      credits <= 3'd4;
    end else begin
      if (queue_pop) begin
        active <= 1'b1;
        active_slot <= queue[queue_read];
        active_index <= owner_index[queue[queue_read]];
        last_row <= 5'((next_fill - 11'd1) >> 5);
        last_bytes <= next_fill[4:0];
        lead_row <= '0;
        lead_done <= 1'b0;
        follow_row <= '0;
      end else begin
        if (read_grant[0]) begin
          lead_row <= lead_row + 5'd1;
          if (lead_row == last_row)
            lead_done <= 1'b1;
        end
        if (read_grant[1]) begin
          follow_row <= follow_row + 5'd1;
          if (beat_last)
            active <= 1'b0;
        end
      end

      if (read_grant[0] && !pull)
        credits <= credits - 3'd1;
      else if (pull && !read_grant[0])
        credits <= credits + 3'd1;
    end
  end

  assign read_request[0] = active && !lead_done && ((credits != 3'd0) || pull);
  assign read_request[1] = active && (lead_done || (follow_row != lead_row) || read_request[0]);
  assign read_paired = !lead_done && (follow_row == lead_row);
  assign read_row[0] = {active_slot, lead_row};
  assign read_row[1] = {active_slot, follow_row};

  // The slot is free once its last beat has left the banks
  assign beat_read = read_grant[1];
  assign drained_event = read_grant[1] && beat_last;
  assign drained_slot = active_slot;
  assign drained_bytes = beat_count;

  // READ DATA TAGS
  // A beat's index needs one stage only, because the next buffer's first
  // read is granted two cycles after the last read of a buffer at the
  // earliest, in the cycle that the last beat enters the FIFO.
  logic [1:0]        tag_valid [2];
  logic [5:0]        tag_count [2];
  logic              tag_last [2];
  logic [17:0]       tag_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid[0] <= '0;
      tag_valid[1] <= '0;
    end else begin
      tag_valid[0] <= read_grant;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant[1]) begin
      tag_count[0] <= beat_count;
      tag_last[0] <= beat_last;
      tag_index <= active_index;
    end
    if (tag_valid[0][1]) begin
      tag_count[1] <= tag_count[0];
      tag_last[1] <= tag_last[0];
    end
  end

  // DRAIN FIFO
  // Four beats. Each half of an entry loads when its own bank's data
  // arrives, bank 0 first, and the beat counts once its bank 1 half is in.
  logic [1:0]        lead_pointer;
  logic [1:0]        follow_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        beats;
  logic [3:0][127:0] lead_entry;
  logic [3:0][152:0] follow_entry;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic lead_enable;
    logic lead_clock;
    logic follow_enable;
    logic follow_clock;

    assign lead_enable = tag_valid[1][0] && (lead_pointer == 2'(entry));
    assign follow_enable = tag_valid[1][1] && (follow_pointer == 2'(entry));

    svb_clock_gate u_lead_gate (
      .clk         (clk),
      .enable      (lead_enable),
      .test_enable (scan_en),
      .gated_clk   (lead_clock)
    );

    svb_clock_gate u_follow_gate (
      .clk         (clk),
      .enable      (follow_enable),
      .test_enable (scan_en),
      .gated_clk   (follow_clock)
    );

    always_ff @(posedge lead_clock) begin
      lead_entry[entry] <= bank_data[127:0];
    end

    always_ff @(posedge follow_clock) begin
      follow_entry[entry] <= {tag_index, tag_last[1], tag_count[1], bank_data[255:128]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_pointer <= '0;
      follow_pointer <= '0;
      read_pointer <= '0;
      beats <= '0;
    end else begin
      if (tag_valid[1][0])
        lead_pointer <= lead_pointer + 2'd1;
      if (tag_valid[1][1])
        follow_pointer <= follow_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      beats <= beats + 3'(tag_valid[1][1]) - 3'(pop);
    end
  end

  assign head_valid = (beats != 3'd0);
  assign {head_index, head_last, head_count, head_data[255:128]} = follow_entry[read_pointer];
  assign head_data[127:0] = lead_entry[read_pointer];

  // A beat is announced as its bank 1 read is granted, two cycles before it
  // enters the FIFO, because no pull can pop it sooner than four cycles
  // after the grant. The four credits keep the top's count of announced
  // beats within the four last flags it holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_added <= 1'b0;
      added_last <= 1'b0;
    end else begin
      beat_added <= read_grant[1];
      added_last <= read_grant[1] && beat_last;
    end
  end

endmodule
