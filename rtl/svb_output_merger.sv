// Output merger that shares the pl_ port among payload, gathered data, offsets and buffer lists.
module svb_output_merger (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               column_start,
  input  logic [31:0]        index_base,

  // Slice messages and returns
  input  logic [3:0]         message_valid,
  input  logic [3:0][1:0]    message_op,
  input  logic [3:0][17:0]   message_index,
  input  logic [3:0]         column_done,
  input  logic [3:0]         drain_avail,
  input  logic [3:0]         drain_last,
  input  logic [3:0]         appending,
  input  logic [3:0]         row_used,
  input  logic [3:0]         string_open,
  output logic               drain_active,
  output logic [3:0][3:0]    closed_buffers,
  output logic [1:0]         drain_slice,
  input  logic [3:0]         gather_avail,
  input  logic [3:0]         slice_rt_valid,
  input  logic [3:0]         slice_rt_kind,
  input  logic [3:0][255:0]  slice_rt_data,
  input  logic [3:0][5:0]    slice_rt_count,
  input  logic [3:0]         slice_rt_last,
  input  logic [3:0]         slice_rt_flag,
  input  logic [3:0][17:0]   slice_rt_index,
  output logic [3:0]         rt_pull,
  output logic [3:0]         rt_pull_kind,

  // Gather order records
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

  // Status
  output logic               column_drained,
  output logic               gather_idle,
  output logic               view_gathered,
  output logic               view_flagged,

  // Pins
  input  logic               pl_tready,
  output logic               pl_tvalid,
  output logic [255:0]       pl_tdata,
  output logic [31:0]        pl_tkeep,
  output logic               pl_tlast,
  output logic [123:0]       pl_tuser
);

  // LANDING QUEUE
  // Every returned beat lands here in pull order, written straight from the
  // slice ports. One pull leaves a cycle, so at most one beat returns, and
  // the slices drive zero between beats. The oldest beat waits in a head
  // register, which keeps the queue's read multiplexer off the packers'
  // paths. Four places cover the three cycles from a pull to its beat,
  // with the beat taken in the same cycle counted as gone.
  localparam int QUEUE_DEPTH = 3;
  localparam int LANDING_DEPTH = QUEUE_DEPTH + 1;

  logic         return_valid;
  logic         return_kind;
  logic [255:0] return_data;
  logic [5:0]   return_count;
  logic         return_last;
  logic         return_flag;
  logic [17:0]  return_index;
  logic [282:0] return_word;
  logic [QUEUE_DEPTH-1:0][282:0] queue_entry;
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic [2:0]   in_flight;
  logic         landing_pop;
  logic         pull_space;
  logic         head_valid;
  logic         head_load;
  logic         head_fill;
  logic [282:0] head_word;
  logic         head_kind;
  logic [255:0] head_data;
  logic [5:0]   head_count;
  logic         head_last;
  logic         head_flag;
  logic [17:0]  head_index;
  logic         payload_pop;
  logic         gather_pop;
  logic         head_clock;
  logic         payload_grant;
  logic         gather_grant;

  always_comb begin
    return_valid = slice_rt_valid != 4'd0;
    return_kind = 1'b0;
    return_data = '0;
    return_count = '0;
    return_last = 1'b0;
    return_flag = 1'b0;
    return_index = '0;
    for (int slice = 0; slice < 4; slice++) begin
      return_kind = return_kind | slice_rt_kind[slice];
      return_data = return_data | slice_rt_data[slice];
      return_count = return_count | slice_rt_count[slice];
      return_last = return_last | slice_rt_last[slice];
      return_flag = return_flag | slice_rt_flag[slice];
      return_index = return_index | slice_rt_index[slice];
    end
  end

  assign return_word = {return_index, return_kind, return_flag, return_last, return_count, return_data};

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    advance = (pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // A returned beat goes to the head when the head is free and nothing
  // waits ahead of it.
  // The pulls in flight less this cycle's return, ahead of the grants,
  // which come late.
  logic [2:0] returned_after;

  assign returned_after = in_flight - 3'(return_valid);
  assign landing_pop = payload_pop || gather_pop;
  assign head_load = !head_valid || landing_pop;
  assign head_fill = head_load && ((queue_count != 3'd0) || return_valid);
  assign queue_pop = head_load && (queue_count != 3'd0);
  assign queue_push = return_valid && !(head_load && queue_count == 3'd0);
  // Whether a pull finds a place, formed with and without this cycle's
  // packing, which comes late.
  logic [3:0] landing_held;

  assign landing_held = 4'(queue_count) + 4'(head_valid) + 4'(in_flight);
  assign pull_space = landing_pop ? (landing_held <= 4'(LANDING_DEPTH)) : (landing_held < 4'(LANDING_DEPTH));

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_landing
    logic         entry_enable;
    logic         entry_clock;
    logic [282:0] entry_data;

    assign entry_enable = queue_push && (queue_write == 3'(entry));

    svb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= return_word;
    end

    assign queue_entry[entry] = entry_data;
  end

  // The head word loads only with a beat. The packers read it only while
  // head_valid is set.
  svb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_fill),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  logic [282:0] head_next;
  logic [5:0]   head_count_next;

  assign head_next = (queue_count != 3'd0) ? queue_entry[queue_read] : return_word;
  assign head_count_next = head_fill ? head_next[261:256] : head_count;

  always_ff @(posedge head_clock) begin
    head_word <= head_next;
  end

  assign {head_index, head_kind, head_flag, head_last, head_count, head_data} = head_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
      in_flight <= '0;
    end else begin
      if (queue_push)
        queue_write <= advance(queue_write);
      if (queue_pop)
        queue_read <= advance(queue_read);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (head_load)
        head_valid <= (queue_count != 3'd0) || return_valid;
      in_flight <= (payload_grant || gather_grant) ? returned_after + 3'd1 : returned_after;
    end
  end

  // SOURCES
  logic             payload_want;
  logic [1:0]       payload_slice;
  logic             payload_take;
  logic             payload_valid;
  logic [1:0]       payload_kind;
  logic [255:0]     payload_data;
  logic [5:0]       payload_count;
  logic             payload_last;
  logic [2:0]       payload_start_valid;
  logic [2:0][4:0]  payload_start_byte;
  logic [2:0][31:0] payload_start_index;

  svb_payload_packer u_payload (
    .clk             (clk),
    .rst_n           (rst_n),
    .column_start    (column_start),
    .index_base      (index_base),
    .message_valid   (message_valid),
    .message_op      (message_op),
    .message_index   (message_index),
    .column_done     (column_done),
    .drain_avail     (drain_avail),
    .drain_last      (drain_last),
    .appending       (appending),
    .row_used        (row_used),
    .string_open     (string_open),
    .drain_active    (drain_active),
    .closed_buffers  (closed_buffers),
    .drain_slice     (drain_slice),
    .beat_valid      (head_valid && !head_kind),
    .beat_data       (head_data),
    .beat_last       (head_last),
    .beat_index      (head_index),
    .beat_count_next (head_count_next),
    .beat_pop        (payload_pop),
    .pull_space      (pull_space),
    .pull_want       (payload_want),
    .pull_slice      (payload_slice),
    .pull_grant      (payload_grant),
    .out_take        (payload_take),
    .out_valid       (payload_valid),
    .out_kind        (payload_kind),
    .out_data        (payload_data),
    .out_count       (payload_count),
    .out_last        (payload_last),
    .out_start_valid (payload_start_valid),
    .out_start_byte  (payload_start_byte),
    .out_start_index (payload_start_index),
    .column_drained  (column_drained)
  );

  logic             gather_want;
  logic [1:0]       gather_slice;
  logic             data_take;
  logic             data_valid;
  logic [255:0]     data_bytes;
  logic [5:0]       data_count;
  logic             data_last;
  logic             offset_take;
  logic             offset_valid;
  logic [7:0][31:0] offset_value;
  logic [3:0]       offset_count;
  logic [7:0]       offset_flagged;
  logic             offset_last;

  svb_gather_packer u_gather (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_mode     (record_mode),
    .record_flagged  (record_flagged),
    .record_slice    (record_slice),
    .record_length   (record_length),
    .inline_valid    (inline_valid),
    .inline_bytes    (inline_bytes),
    .record_last     (record_last),
    .record_count    (record_count),
    .inline_count    (inline_count),
    .gather_avail    (gather_avail),
    .beat_valid      (head_valid && head_kind),
    .beat_data       (head_data),
    .beat_count      (head_count),
    .beat_last       (head_last),
    .beat_flag       (head_flag),
    .beat_pop        (gather_pop),
    .pull_space      (pull_space),
    .pull_want       (gather_want),
    .pull_slice      (gather_slice),
    .pull_grant      (gather_grant),
    .data_take       (data_take),
    .data_valid      (data_valid),
    .data_bytes      (data_bytes),
    .data_count      (data_count),
    .data_last       (data_last),
    .offset_take     (offset_take),
    .offset_valid    (offset_valid),
    .offset_value    (offset_value),
    .offset_count    (offset_count),
    .offset_flagged  (offset_flagged),
    .offset_last     (offset_last),
    .idle            (gather_idle),
    .view_gathered   (view_gathered),
    .view_flagged    (view_flagged)
  );

  // PULL ARBITRATION
  // One pull leaves a cycle. When both packers want one they take turns.
  logic prefer_gather;
  logic conflict;

  assign conflict = payload_want && gather_want;
  assign payload_grant = payload_want && (!conflict || !prefer_gather);
  assign gather_grant = gather_want && (!conflict || prefer_gather);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_gather <= 1'b0;
      rt_pull <= '0;
      rt_pull_kind <= '0;
    end else begin
      if (conflict)
        prefer_gather <= !prefer_gather;
      for (int slice = 0; slice < 4; slice++) begin
        rt_pull[slice] <= (payload_grant && payload_slice == 2'(slice)) || (gather_grant && gather_slice == 2'(slice));
        rt_pull_kind[slice] <= gather_grant && gather_slice == 2'(slice);
      end
    end
  end

  // BEAT ARBITRATION
  // Round robin by beat among the sources with a beat ready. Gathered
  // offsets also wait for a ready data beat, because the gather packer
  // stops while its data beat waits but can pack one view while its
  // offsets beat waits.
  logic [2:0] source_ready;
  logic [1:0] last_source;
  logic [1:0] chosen;
  logic       choose;
  logic [2:0] stage_occupancy;
  logic       stage_room;
  logic       stage_accept;

  assign source_ready = {offset_valid, data_valid, payload_valid};
  assign stage_room = stage_occupancy < 3'd2;

  always_comb begin
    chosen = last_source;
    choose = 1'b0;
    for (int step = 3; step >= 1; step--) begin
      logic [1:0] candidate;
      candidate = 2'((3'(last_source) + 3'(step)) % 3'd3);
      if (source_ready[candidate] && !(candidate == 2'd2 && data_valid)) begin
        chosen = candidate;
        choose = stage_room;
      end
    end
  end

  assign payload_take = choose && (chosen == 2'd0);
  assign data_take = choose && (chosen == 2'd1);
  assign offset_take = choose && (chosen == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_source <= 2'd2;
    end else begin
      if (choose)
        last_source <= chosen;
      assert (!choose || stage_accept)
        else $error("pl_ beat pushed into a full output stage");
    end
  end

  // BEAT FORMAT
  // Each source's keep mask is decoded before the selection.
  logic [255:0] beat_data;
  logic         beat_last;
  logic [123:0] beat_user;
  logic [31:0]  beat_keep;
  logic [31:0]  payload_keep;
  logic [31:0]  data_keep;
  logic [31:0]  offset_keep;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      payload_keep[lane] = 6'(lane) < payload_count;
      data_keep[lane] = 6'(lane) < data_count;
      offset_keep[lane] = 4'(lane / 4) < offset_count;
    end
  end

  always_comb begin
    beat_user = '0;
    case (chosen)
      2'd0: begin
        beat_data = payload_data;
        beat_keep = payload_keep;
        beat_last = payload_last;
        beat_user[1:0] = payload_kind;
        beat_user[4:2] = payload_start_valid;
        for (int slot = 0; slot < 3; slot++) begin
          beat_user[5 + 5 * slot +: 5] = payload_start_byte[slot];
          beat_user[20 + 32 * slot +: 32] = payload_start_index[slot];
        end
      end
      2'd1: begin
        beat_data = data_bytes;
        beat_keep = data_keep;
        beat_last = data_last;
        beat_user[1:0] = 2'd1;
      end
      default: begin
        beat_data = offset_value;
        beat_keep = offset_keep;
        beat_last = offset_last;
        beat_user[1:0] = 2'd2;
        for (int slot = 0; slot < 8; slot++)
          beat_user[116 + slot] = offset_flagged[slot] && (4'(slot) < offset_count);
      end
    endcase
  end

  // OUTPUT
  logic [412:0] stage_data;

  svb_output_stage #(
    .WIDTH       (413),
    .DEPTH       (1),
    .RESET_WIDTH (1)
  ) u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (choose),
    .push_data   ({beat_last, beat_user, beat_keep, beat_data}),
    .push_accept (stage_accept),
    .occupancy   (stage_occupancy),
    .ready       (pl_tready),
    .valid       (pl_tvalid),
    .data        (stage_data)
  );

  assign {pl_tlast, pl_tuser, pl_tkeep, pl_tdata} = stage_data;

endmodule
