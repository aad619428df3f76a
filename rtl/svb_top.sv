// Top level of the string-view column builder with its four slices.
module svb_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // Input stream
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [69:0]  in_tuser,

  // View stream
  output logic         vw_tvalid,
  input  logic         vw_tready,
  output logic [511:0] vw_tdata,
  output logic [3:0]   vw_tuser,
  output logic         vw_tlast,

  // Payload stream
  output logic         pl_tvalid,
  input  logic         pl_tready,
  output logic [255:0] pl_tdata,
  output logic [31:0]  pl_tkeep,
  output logic         pl_tlast,
  output logic [123:0] pl_tuser,

  // Register ring
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_done,
  input  logic [3:0]   ring_in_node,
  input  logic [5:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_done,
  output logic [3:0]   ring_out_node,
  output logic [5:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  svb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  svb_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // TEST PINS
  logic mbist_mode;

  always_ff @(posedge clk_core) begin
    mbist_mode <= mbist_en;
  end

  // SLICE PORTS
  logic [3:0]          slice_col_done;
  logic [3:0]          slice_lane_credit;
  logic [3:0][13:0]    slice_load_bytes;
  logic [3:0]          slice_refill_req;
  logic [3:0]          slice_tbl_valid;
  logic [3:0][1:0]     slice_tbl_op;
  logic [3:0][17:0]    slice_tbl_index;
  logic [3:0][2:0]     slice_tbl_slot;
  logic [3:0][10:0]    slice_tbl_fill;
  logic [3:0]          slice_view_valid;
  logic [3:0][127:0]   slice_view_data;
  logic [3:0][8:0]     slice_view_seq;
  logic [3:0]          slice_gq_credit;
  logic [3:0]          slice_rt_valid;
  logic [3:0]          slice_rt_kind;
  logic [3:0][255:0]   slice_rt_data;
  logic [3:0][5:0]     slice_rt_count;
  logic [3:0]          slice_rt_last;
  logic [3:0]          slice_rt_flag;
  logic [3:0][17:0]    slice_rt_index;
  logic [3:0]          slice_drain_last;
  logic [3:0]          slice_drain_avail;
  logic [3:0]          slice_gather_avail;
  logic [3:0]          slice_mbist_done;
  logic [3:0]          slice_mbist_fail;

  logic [319:0]        lane_data;
  logic [3:0]          lane_valid;
  logic [3:0]          lane_wide;
  logic [3:0][4:0]     lane_first;
  logic [3:0][5:0]     lane_count;
  logic [3:0]          lane_start;
  logic [3:0]          lane_end;
  logic [3:0][15:0]    lane_length;
  logic [3:0][8:0]     lane_seq;
  logic [3:0]          grant_valid;
  logic [3:0][17:0]    grant_index;
  logic [3:0]          gq_valid;
  logic [2:0]          gq_slot;
  logic [17:0]         gq_index;
  logic [9:0]          gq_offset;
  logic [10:0]         gq_length;
  logic [3:0]          rt_pull;
  logic [3:0]          rt_pull_kind;
  logic                column_start;
  logic                column_end;
  logic [10:0]         column_limit;
  logic [31:0]         column_index_base;
  logic                slice_mbist_start;

  // Slice reports registered on the top side
  logic [3:0]          col_done_seen;
  logic [3:0]          drain_avail_seen;
  logic [3:0]          drain_last_seen;
  logic [3:0]          gather_avail_seen;
  logic [3:0]          message_valid;
  logic [3:0][1:0]     message_op;
  logic [3:0][17:0]    message_index;
  logic [3:0][2:0]     message_slot;
  logic [3:0][10:0]    message_fill;
  logic [3:0]          mbist_done_seen;
  logic [3:0]          mbist_fail_seen;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      col_done_seen <= '0;
      drain_avail_seen <= '0;
      drain_last_seen <= '0;
      gather_avail_seen <= '0;
      message_valid <= '0;
    end else begin
      col_done_seen <= slice_col_done;
      drain_avail_seen <= slice_drain_avail;
      drain_last_seen <= slice_drain_last;
      gather_avail_seen <= slice_gather_avail;
      message_valid <= slice_tbl_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (slice_tbl_valid[slice]) begin
        message_op[slice] <= slice_tbl_op[slice];
        message_index[slice] <= slice_tbl_index[slice];
        message_slot[slice] <= slice_tbl_slot[slice];
        message_fill[slice] <= slice_tbl_fill[slice];
      end
    end
    mbist_done_seen <= slice_mbist_done;
    mbist_fail_seen <= slice_mbist_fail;
  end

  // CONFIGURATION
  logic        fetch_request;
  logic        fetch_acknowledge;
  logic        ring_ready;
  logic        hold_enable;
  logic [15:0] hold_max_length;
  logic [31:0] hold_index_base;
  logic [31:0] status_word;
  logic [31:0] gather_status_word;
  logic [1:0]  mbist_status_word;
  logic        ring_mbist_start;
  logic        config_valid;
  logic        config_enable;
  logic        config_valid_next;
  logic        config_enable_next;
  logic [15:0] config_max_length;
  logic [31:0] config_index_base;
  logic        column_completed;
  logic [2:0]  rejected_views;
  logic        view_gathered;
  logic        view_flagged;
  logic        ring_out_valid_register;

  svb_ring_node u_ring_node (
    .clk                (clk_ring),
    .rst_n              (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_done       (ring_in_done),
    .ring_in_node       (ring_in_node),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid_register),
    .ring_out_write     (ring_out_write),
    .ring_out_done      (ring_out_done),
    .ring_out_node      (ring_out_node),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .fetch_request      (fetch_request),
    .fetch_acknowledge  (fetch_acknowledge),
    .ring_ready         (ring_ready),
    .hold_enable        (hold_enable),
    .hold_max_length    (hold_max_length),
    .hold_index_base    (hold_index_base),
    .status_word        (status_word),
    .gather_status_word (gather_status_word),
    .mbist_status_word  (mbist_status_word),
    .mbist_start        (ring_mbist_start)
  );

  svb_config_fetch u_config_fetch (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .fetch_request      (fetch_request),
    .fetch_acknowledge  (fetch_acknowledge),
    .ring_ready         (ring_ready),
    .hold_enable        (hold_enable),
    .hold_max_length    (hold_max_length),
    .hold_index_base    (hold_index_base),
    .status_word        (status_word),
    .gather_status_word (gather_status_word),
    .mbist_status_word  (mbist_status_word),
    .config_valid       (config_valid),
    .config_enable      (config_enable),
    .config_valid_next  (config_valid_next),
    .config_enable_next (config_enable_next),
    .config_max_length  (config_max_length),
    .config_index_base  (config_index_base),
    .column_completed   (column_completed),
    .rejected_views     (rejected_views),
    .view_gathered      (view_gathered),
    .view_flagged       (view_flagged),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // Column configuration
  logic       start_fire;
  logic [6:0] column_number;
  logic [10:0] fetched_limit;

  always_comb begin
    if (config_max_length > 16'd1024)
      fetched_limit = 11'd1024;
    else if (config_max_length < 16'd12)
      fetched_limit = 11'd12;
    else
      fetched_limit = config_max_length[10:0];
  end

  // The values are taken as the start beat is accepted at the pins and held
  // until the column starts, since the ended column's gathers still use the
  // running pair and a later write must not reach the new column.
  logic        in_tready_register;
  logic        start_taken;
  logic [10:0] start_limit;
  logic [31:0] start_index_base;

  assign start_taken = in_tvalid && in_tready_register && !in_tuser[0] && in_tuser[1];

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      start_limit <= 11'd1024;
      start_index_base <= '0;
    end else if (start_taken) begin
      start_limit <= fetched_limit;
      start_index_base <= config_index_base;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      column_limit <= 11'd1024;
      column_index_base <= '0;
      column_number <= '0;
    end else if (start_fire) begin
      column_limit <= start_limit;
      column_index_base <= start_index_base;
      column_number <= column_number + 7'd1;
    end
  end

  // INPUT
  logic         accept_enable;
  logic         gather_only;
  logic         start_waiting;
  logic         start_waiting_next;
  logic         column_finished;
  logic         pack_room;
  logic         pack_room_after;
  logic         pack_push;
  logic         gather_room;
  logic         gather_room_after;
  logic         gather_push;
  logic [255:0] beat_data;
  logic [5:0]   beat_bytes;
  logic         beat_two_views;
  logic         beat_last;
  logic [69:0]  beat_user;
  logic [3:0]   beat_length_valid;


  svb_input_stage u_input (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .in_tvalid         (in_tvalid),
    .in_tready         (in_tready_register),
    .in_tdata          (in_tdata),
    .in_tkeep          (in_tkeep),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .accept_enable     (accept_enable),
    .gather_only       (gather_only),
    .column_drained    (column_finished),
    .start_waiting     (start_waiting),
    .start_waiting_next (start_waiting_next),
    .pack_room         (pack_room),
    .pack_room_after   (pack_room_after),
    .pack_push         (pack_push),
    .gather_room       (gather_room),
    .gather_room_after (gather_room_after),
    .gather_push       (gather_push),
    .beat_data         (beat_data),
    .beat_bytes        (beat_bytes),
    .beat_two_views    (beat_two_views),
    .beat_last         (beat_last),
    .beat_user         (beat_user),
    .beat_length_valid (beat_length_valid)
  );

  // DISTRIBUTOR
  logic              start_allowed;
  logic              current_credit;
  logic [3:0]        free_slices;
  logic [3:0]        rested_slices;
  logic              current_active;
  logic [1:0]        current_slice;
  logic [3:0][1:0]   slice_order;
  logic [3:0]        row_used;
  logic              drain_active;
  logic [3:0][3:0]   closed_buffers;
  logic [1:0]        drain_slice;
  logic [319:0]      chunk;
  logic [3:0]        piece_valid;
  logic [3:0][1:0]   piece_slice;
  logic [3:0][4:0]   piece_first;
  logic [3:0]        piece_wide;
  logic [3:0][5:0]   piece_count;
  logic [3:0]        piece_start;
  logic [3:0]        piece_end;
  logic [3:0][15:0]  piece_length;
  logic [3:0][8:0]   piece_seq;
  logic              row_read;
  logic [19:0]       strings_dealt;
  logic [15:0]       bytes_received;
  logic [15:0]       bytes_dealt;
  logic [3:0][7:0]   pieces_dealt;
  logic [3:0][7:0]   pieces_done;

  svb_cutter u_cutter (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .beat_push       (pack_push),
    .beat_data       (beat_data),
    .beat_bytes      (beat_bytes),
    .beat_last       (beat_last),
    .beat_user       (beat_user),
    .beat_length_valid (beat_length_valid),
    .pack_room       (pack_room),
    .pack_room_after (pack_room_after),
    .start_allowed   (start_allowed),
    .start_waiting   (start_waiting),
    .start_waiting_next (start_waiting_next),
    .start_fire      (start_fire),
    .column_start    (column_start),
    .column_end      (column_end),
    .current_credit  (current_credit),
    .free_slices     (free_slices),
    .rested_slices   (rested_slices),
    .current_active  (current_active),
    .current_slice   (current_slice),
    .slice_order     (slice_order),
    .row_used        (row_used),
    .chunk           (chunk),
    .piece_valid     (piece_valid),
    .piece_slice     (piece_slice),
    .piece_first     (piece_first),
    .piece_wide      (piece_wide),
    .piece_count     (piece_count),
    .piece_start     (piece_start),
    .piece_end       (piece_end),
    .piece_length    (piece_length),
    .piece_seq       (piece_seq),
    .row_read        (row_read),
    .strings_dealt   (strings_dealt),
    .bytes_received  (bytes_received),
    .bytes_dealt     (bytes_dealt)
  );

  svb_dealer u_dealer (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .slice_load_bytes  (slice_load_bytes),
    .slice_lane_credit (slice_lane_credit),
    .current_active    (current_active),
    .current_slice     (current_slice),
    .current_credit    (current_credit),
    .free_slices       (free_slices),
    .rested_slices     (rested_slices),
    .slice_order       (slice_order),
    .drain_active      (drain_active),
    .closed_buffers    (closed_buffers),
    .drain_slice       (drain_slice),
    .chunk             (chunk),
    .piece_valid       (piece_valid),
    .piece_slice       (piece_slice),
    .piece_first       (piece_first),
    .piece_wide        (piece_wide),
    .piece_count       (piece_count),
    .piece_start       (piece_start),
    .piece_end         (piece_end),
    .piece_length      (piece_length),
    .piece_seq         (piece_seq),
    .lane_data         (lane_data),
    .lane_valid        (lane_valid),
    .lane_wide         (lane_wide),
    .lane_first        (lane_first),
    .lane_count        (lane_count),
    .lane_start        (lane_start),
    .lane_end          (lane_end),
    .lane_length       (lane_length),
    .lane_seq          (lane_seq),
    .pieces_dealt      (pieces_dealt),
    .pieces_done       (pieces_done)
  );

  // ALLOCATOR AND TABLE
  logic [18:0] given_count;
  logic        lookup_valid;
  logic [7:0]  lookup_address;
  logic        lookup_accept;
  logic [33:0] lookup_entry;
  logic        table_bist_ce;
  logic        table_bist_we;
  logic [7:0]  table_bist_addr;
  logic [33:0] table_bist_wdata;
  logic [33:0] table_bist_rdata;

  svb_allocator u_allocator (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .column_start     (column_start),
    .slice_refill_req (slice_refill_req),
    .grant_valid      (grant_valid),
    .grant_index      (grant_index),
    .given_count      (given_count)
  );

  svb_descriptor_table u_table (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .column_number (column_number),
    .grant_valid   (grant_valid),
    .grant_index   (grant_index),
    .message_valid (message_valid),
    .message_op    (message_op),
    .message_index (message_index),
    .message_slot  (message_slot),
    .message_fill  (message_fill),
    .lookup_valid  (lookup_valid),
    .lookup_address (lookup_address),
    .lookup_accept (lookup_accept),
    .lookup_entry  (lookup_entry),
    .bist_mode     (mbist_mode),
    .bist_ce       (table_bist_ce),
    .bist_we       (table_bist_we),
    .bist_addr     (table_bist_addr),
    .bist_wdata    (table_bist_wdata),
    .bist_rdata    (table_bist_rdata)
  );

  // GATHER LOOK-UP
  logic [4:0]  record_count;
  logic [3:0]  inline_count;
  logic        record_valid;
  logic [1:0]  record_mode;
  logic        record_flagged;
  logic [1:0]  record_slice;
  logic [10:0] record_length;
  logic        inline_valid;
  logic [95:0] inline_bytes;
  logic        record_last;
  logic        lookup_busy;
  logic        batch_open;
  logic        gather_idle;

  svb_gather_lookup u_gather_lookup (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .beat_push         (gather_push),
    .beat_data         (beat_data),
    .beat_two_views    (beat_two_views),
    .beat_last         (beat_last),
    .gather_room       (gather_room),
    .gather_room_after (gather_room_after),
    .limit             (column_limit),
    .index_base        (column_index_base),
    .column_number     (column_number),
    .given_count       (given_count),
    .lookup_valid      (lookup_valid),
    .lookup_address    (lookup_address),
    .lookup_accept     (lookup_accept),
    .lookup_entry      (lookup_entry),
    .slice_gq_credit   (slice_gq_credit),
    .gq_valid          (gq_valid),
    .gq_slot           (gq_slot),
    .gq_index          (gq_index),
    .gq_offset         (gq_offset),
    .gq_length         (gq_length),
    .record_count      (record_count),
    .inline_count      (inline_count),
    .record_valid      (record_valid),
    .record_mode       (record_mode),
    .record_flagged    (record_flagged),
    .record_slice      (record_slice),
    .record_length     (record_length),
    .inline_valid      (inline_valid),
    .inline_bytes      (inline_bytes),
    .record_last       (record_last),
    .bytes_received    (bytes_received),
    .start_pending     (start_waiting),
    .bytes_dealt       (bytes_dealt),
    .pieces_dealt      (pieces_dealt),
    .pieces_done       (pieces_done),
    .busy              (lookup_busy),
    .batch_open        (batch_open)
  );

  // REORDER BUFFER
  logic            reorder_bist_we;
  logic [6:0]      reorder_bist_waddr;
  logic [63:0]     reorder_bist_wdata;
  logic            reorder_bist_re;
  logic [6:0]      reorder_bist_raddr;
  logic [511:0]    reorder_bist_rdata;
  logic            column_views_sent;
  logic            vw_tvalid_register;

  svb_reorder_buffer u_reorder (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .mbist_en          (mbist_mode),
    .slice_view_valid  (slice_view_valid),
    .slice_view_data   (slice_view_data),
    .slice_view_seq    (slice_view_seq),
    .column_start      (column_start),
    .column_end        (column_end),
    .strings_dealt     (strings_dealt),
    .limit             (column_limit),
    .row_read          (row_read),
    .column_views_sent (column_views_sent),
    .rejected_views    (rejected_views),
    .vw_tready         (vw_tready),
    .vw_tvalid         (vw_tvalid_register),
    .vw_tdata          (vw_tdata),
    .vw_tuser          (vw_tuser),
    .vw_tlast          (vw_tlast),
    .bist_we           (reorder_bist_we),
    .bist_waddr        (reorder_bist_waddr),
    .bist_wdata        (reorder_bist_wdata),
    .bist_re           (reorder_bist_re),
    .bist_raddr        (reorder_bist_raddr),
    .bist_rdata        (reorder_bist_rdata)
  );

  // OUTPUT MERGER
  logic       pl_tvalid_register;
  logic       list_sent;
  logic [3:0] slice_appending;

  always_comb begin
    for (int slice = 0; slice < 4; slice++)
      slice_appending[slice] = lane_valid[slice] && (lane_count[slice] != 6'd0);
  end

  // The slice of the string that the cutter has not finished, a cycle
  // late like the lanes, for the drain choice.
  logic [3:0] string_open;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n)
      string_open <= '0;
    else
      string_open <= current_active ? 4'(4'd1 << current_slice) : 4'd0;
  end

  svb_output_merger u_merger (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .column_start   (column_start),
    .index_base     (column_index_base),
    .message_valid  (message_valid),
    .message_op     (message_op),
    .message_index  (message_index),
    .column_done    (col_done_seen),
    .drain_avail    (drain_avail_seen),
    .drain_last     (drain_last_seen),
    .appending      (slice_appending),
    .row_used       (row_used),
    .string_open    (string_open),
    .drain_active   (drain_active),
    .closed_buffers (closed_buffers),
    .drain_slice    (drain_slice),
    .gather_avail   (gather_avail_seen),
    .slice_rt_valid (slice_rt_valid),
    .slice_rt_kind  (slice_rt_kind),
    .slice_rt_data  (slice_rt_data),
    .slice_rt_count (slice_rt_count),
    .slice_rt_last  (slice_rt_last),
    .slice_rt_flag  (slice_rt_flag),
    .slice_rt_index (slice_rt_index),
    .rt_pull        (rt_pull),
    .rt_pull_kind   (rt_pull_kind),
    .record_valid   (record_valid),
    .record_mode    (record_mode),
    .record_flagged (record_flagged),
    .record_slice   (record_slice),
    .record_length  (record_length),
    .inline_valid   (inline_valid),
    .inline_bytes   (inline_bytes),
    .record_last    (record_last),
    .record_count   (record_count),
    .inline_count   (inline_count),
    .column_drained (list_sent),
    .gather_idle    (gather_idle),
    .view_gathered  (view_gathered),
    .view_flagged   (view_flagged),
    .pl_tready      (pl_tready),
    .pl_tvalid      (pl_tvalid_register),
    .pl_tdata       (pl_tdata),
    .pl_tkeep       (pl_tkeep),
    .pl_tlast       (pl_tlast),
    .pl_tuser       (pl_tuser)
  );

  // COLUMN SEQUENCE
  // A column is finished when its buffer list and its last view row have
  // both left. The next column starts only after that, with every gather
  // batch ended and the configuration fetched.
  logic column_busy;
  logic list_done;
  logic views_done;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      column_busy <= 1'b0;
      list_done <= 1'b0;
      views_done <= 1'b0;
      column_finished <= 1'b0;
    end else begin
      column_finished <= column_busy && !column_finished && (list_done || list_sent)
                         && (views_done || column_views_sent);
      if (start_fire) begin
        column_busy <= 1'b1;
        list_done <= 1'b0;
        views_done <= 1'b0;
      end else if (column_finished) begin
        column_busy <= 1'b0;
      end else begin
        if (list_sent)
          list_done <= 1'b1;
        if (column_views_sent)
          views_done <= 1'b1;
      end
    end
  end

  assign column_completed = column_finished;

  // Between columns with ENABLE at 0 only gather beats of the ended column
  // are taken, so no new column starts. A start beat is taken only with
  // ENABLE at 1, so the column it opens starts whatever ENABLE is later.
  // The input's ready register loads from these terms, so they take the
  // values of the next cycle: a column in its finishing cycle no longer
  // counts as busy, and a fetch in this cycle already counts.
  logic column_busy_next;

  assign column_busy_next = column_busy && !column_finished;
  assign accept_enable = config_valid_next && !mbist_mode
                         && (config_enable_next || column_busy_next || start_waiting_next);
  assign gather_only = config_valid_next && !mbist_mode && !config_enable_next && !column_busy_next
                       && !start_waiting_next;
  assign start_allowed = !column_busy && config_valid && !mbist_mode && !lookup_busy
                         && !batch_open && gather_idle;

  // MEMORY BIST START
  logic ring_start_seen;
  logic bist_start;

  svb_sync2 u_mbist_start_sync (
    .clk (clk_core),
    .d   (ring_mbist_start),
    .q   (ring_start_seen)
  );

  // The start is held from the first sight of MBIST_START until mbist_en
  // falls, so the results hold as long as mbist_en does.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n || !mbist_mode)
      bist_start <= 1'b0;
    else if (ring_start_seen)
      bist_start <= 1'b1;
    slice_mbist_start <= bist_start;
  end

  // SLICES
  // The slices take the synchronized reset as it is, so it reaches them in
  // the same cycle as the top's own registers.
  svb_slice u_slice0 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:0]),
    .scan_out        (scan_out[15:0]),
    .mbist_en        (mbist_mode),
    .mbist_start     (slice_mbist_start),
    .mbist_done      (slice_mbist_done[0]),
    .mbist_fail      (slice_mbist_fail[0]),
    .cfg_limit       (column_limit),
    .cfg_index_base  (column_index_base),
    .col_start       (column_start),
    .col_end         (column_end),
    .col_done        (slice_col_done[0]),
    .lane_valid      (lane_valid[0]),
    .lane_data       (lane_data),
    .lane_wide       (lane_wide[0]),
    .lane_first      (lane_first[0]),
    .lane_count      (lane_count[0]),
    .lane_start      (lane_start[0]),
    .lane_end        (lane_end[0]),
    .lane_length     (lane_length[0]),
    .lane_seq        (lane_seq[0]),
    .lane_credit     (slice_lane_credit[0]),
    .load_bytes      (slice_load_bytes[0]),
    .grant_valid     (grant_valid[0]),
    .grant_index     (grant_index[0]),
    .refill_req      (slice_refill_req[0]),
    .tbl_valid       (slice_tbl_valid[0]),
    .tbl_op          (slice_tbl_op[0]),
    .tbl_index       (slice_tbl_index[0]),
    .tbl_slot        (slice_tbl_slot[0]),
    .tbl_fill        (slice_tbl_fill[0]),
    .view_valid      (slice_view_valid[0]),
    .view_data       (slice_view_data[0]),
    .view_seq        (slice_view_seq[0]),
    .gq_valid        (gq_valid[0]),
    .gq_slot         (gq_slot),
    .gq_index        (gq_index),
    .gq_offset       (gq_offset),
    .gq_length       (gq_length),
    .gq_credit       (slice_gq_credit[0]),
    .rt_pull         (rt_pull[0]),
    .rt_pull_kind    (rt_pull_kind[0]),
    .rt_valid        (slice_rt_valid[0]),
    .rt_kind         (slice_rt_kind[0]),
    .rt_data         (slice_rt_data[0]),
    .rt_count        (slice_rt_count[0]),
    .rt_last         (slice_rt_last[0]),
    .rt_flag         (slice_rt_flag[0]),
    .rt_index        (slice_rt_index[0]),
    .rt_drain_avail  (slice_drain_avail[0]),
    .rt_drain_last   (slice_drain_last[0]),
    .rt_gather_avail (slice_gather_avail[0])
  );

  svb_slice u_slice1 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:16]),
    .scan_out        (scan_out[31:16]),
    .mbist_en        (mbist_mode),
    .mbist_start     (slice_mbist_start),
    .mbist_done      (slice_mbist_done[1]),
    .mbist_fail      (slice_mbist_fail[1]),
    .cfg_limit       (column_limit),
    .cfg_index_base  (column_index_base),
    .col_start       (column_start),
    .col_end         (column_end),
    .col_done        (slice_col_done[1]),
    .lane_valid      (lane_valid[1]),
    .lane_data       (lane_data),
    .lane_wide       (lane_wide[1]),
    .lane_first      (lane_first[1]),
    .lane_count      (lane_count[1]),
    .lane_start      (lane_start[1]),
    .lane_end        (lane_end[1]),
    .lane_length     (lane_length[1]),
    .lane_seq        (lane_seq[1]),
    .lane_credit     (slice_lane_credit[1]),
    .load_bytes      (slice_load_bytes[1]),
    .grant_valid     (grant_valid[1]),
    .grant_index     (grant_index[1]),
    .refill_req      (slice_refill_req[1]),
    .tbl_valid       (slice_tbl_valid[1]),
    .tbl_op          (slice_tbl_op[1]),
    .tbl_index       (slice_tbl_index[1]),
    .tbl_slot        (slice_tbl_slot[1]),
    .tbl_fill        (slice_tbl_fill[1]),
    .view_valid      (slice_view_valid[1]),
    .view_data       (slice_view_data[1]),
    .view_seq        (slice_view_seq[1]),
    .gq_valid        (gq_valid[1]),
    .gq_slot         (gq_slot),
    .gq_index        (gq_index),
    .gq_offset       (gq_offset),
    .gq_length       (gq_length),
    .gq_credit       (slice_gq_credit[1]),
    .rt_pull         (rt_pull[1]),
    .rt_pull_kind    (rt_pull_kind[1]),
    .rt_valid        (slice_rt_valid[1]),
    .rt_kind         (slice_rt_kind[1]),
    .rt_data         (slice_rt_data[1]),
    .rt_count        (slice_rt_count[1]),
    .rt_last         (slice_rt_last[1]),
    .rt_flag         (slice_rt_flag[1]),
    .rt_index        (slice_rt_index[1]),
    .rt_drain_avail  (slice_drain_avail[1]),
    .rt_drain_last   (slice_drain_last[1]),
    .rt_gather_avail (slice_gather_avail[1])
  );

  svb_slice u_slice2 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:32]),
    .scan_out        (scan_out[47:32]),
    .mbist_en        (mbist_mode),
    .mbist_start     (slice_mbist_start),
    .mbist_done      (slice_mbist_done[2]),
    .mbist_fail      (slice_mbist_fail[2]),
    .cfg_limit       (column_limit),
    .cfg_index_base  (column_index_base),
    .col_start       (column_start),
    .col_end         (column_end),
    .col_done        (slice_col_done[2]),
    .lane_valid      (lane_valid[2]),
    .lane_data       (lane_data),
    .lane_wide       (lane_wide[2]),
    .lane_first      (lane_first[2]),
    .lane_count      (lane_count[2]),
    .lane_start      (lane_start[2]),
    .lane_end        (lane_end[2]),
    .lane_length     (lane_length[2]),
    .lane_seq        (lane_seq[2]),
    .lane_credit     (slice_lane_credit[2]),
    .load_bytes      (slice_load_bytes[2]),
    .grant_valid     (grant_valid[2]),
    .grant_index     (grant_index[2]),
    .refill_req      (slice_refill_req[2]),
    .tbl_valid       (slice_tbl_valid[2]),
    .tbl_op          (slice_tbl_op[2]),
    .tbl_index       (slice_tbl_index[2]),
    .tbl_slot        (slice_tbl_slot[2]),
    .tbl_fill        (slice_tbl_fill[2]),
    .view_valid      (slice_view_valid[2]),
    .view_data       (slice_view_data[2]),
    .view_seq        (slice_view_seq[2]),
    .gq_valid        (gq_valid[2]),
    .gq_slot         (gq_slot),
    .gq_index        (gq_index),
    .gq_offset       (gq_offset),
    .gq_length       (gq_length),
    .gq_credit       (slice_gq_credit[2]),
    .rt_pull         (rt_pull[2]),
    .rt_pull_kind    (rt_pull_kind[2]),
    .rt_valid        (slice_rt_valid[2]),
    .rt_kind         (slice_rt_kind[2]),
    .rt_data         (slice_rt_data[2]),
    .rt_count        (slice_rt_count[2]),
    .rt_last         (slice_rt_last[2]),
    .rt_flag         (slice_rt_flag[2]),
    .rt_index        (slice_rt_index[2]),
    .rt_drain_avail  (slice_drain_avail[2]),
    .rt_drain_last   (slice_drain_last[2]),
    .rt_gather_avail (slice_gather_avail[2])
  );

  svb_slice u_slice3 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:48]),
    .scan_out        (scan_out[63:48]),
    .mbist_en        (mbist_mode),
    .mbist_start     (slice_mbist_start),
    .mbist_done      (slice_mbist_done[3]),
    .mbist_fail      (slice_mbist_fail[3]),
    .cfg_limit       (column_limit),
    .cfg_index_base  (column_index_base),
    .col_start       (column_start),
    .col_end         (column_end),
    .col_done        (slice_col_done[3]),
    .lane_valid      (lane_valid[3]),
    .lane_data       (lane_data),
    .lane_wide       (lane_wide[3]),
    .lane_first      (lane_first[3]),
    .lane_count      (lane_count[3]),
    .lane_start      (lane_start[3]),
    .lane_end        (lane_end[3]),
    .lane_length     (lane_length[3]),
    .lane_seq        (lane_seq[3]),
    .lane_credit     (slice_lane_credit[3]),
    .load_bytes      (slice_load_bytes[3]),
    .grant_valid     (grant_valid[3]),
    .grant_index     (grant_index[3]),
    .refill_req      (slice_refill_req[3]),
    .tbl_valid       (slice_tbl_valid[3]),
    .tbl_op          (slice_tbl_op[3]),
    .tbl_index       (slice_tbl_index[3]),
    .tbl_slot        (slice_tbl_slot[3]),
    .tbl_fill        (slice_tbl_fill[3]),
    .view_valid      (slice_view_valid[3]),
    .view_data       (slice_view_data[3]),
    .view_seq        (slice_view_seq[3]),
    .gq_valid        (gq_valid[3]),
    .gq_slot         (gq_slot),
    .gq_index        (gq_index),
    .gq_offset       (gq_offset),
    .gq_length       (gq_length),
    .gq_credit       (slice_gq_credit[3]),
    .rt_pull         (rt_pull[3]),
    .rt_pull_kind    (rt_pull_kind[3]),
    .rt_valid        (slice_rt_valid[3]),
    .rt_kind         (slice_rt_kind[3]),
    .rt_data         (slice_rt_data[3]),
    .rt_count        (slice_rt_count[3]),
    .rt_last         (slice_rt_last[3]),
    .rt_flag         (slice_rt_flag[3]),
    .rt_index        (slice_rt_index[3]),
    .rt_drain_avail  (slice_drain_avail[3]),
    .rt_drain_last   (slice_drain_last[3]),
    .rt_gather_avail (slice_gather_avail[3])
  );

  // Top chains are stitched after synthesis
  assign scan_out[71:64] = 8'd0;

  // MEMORY BIST
  // Each controller leaves one port group unused: the register files
  // have no chip enable and the table has no separate read port.
  logic       reorder_bist_done;
  logic       reorder_bist_fail;
  logic       table_bist_done;
  logic       table_bist_fail;
  logic       reorder_bist_ce;
  logic       table_bist_re;
  logic [7:0] table_bist_raddr;

  svb_mbist #(
    .ADDR_WIDTH (7),
    .DATA_WIDTH (64),
    .COUNT      (8),
    .TWO_PORT   (1'b1)
  ) u_reorder_bist (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .start (bist_start),
    .rdata (reorder_bist_rdata),
    .ce    (reorder_bist_ce),
    .we    (reorder_bist_we),
    .addr  (reorder_bist_waddr),
    .wdata (reorder_bist_wdata),
    .re    (reorder_bist_re),
    .raddr (reorder_bist_raddr),
    .done  (reorder_bist_done),
    .fail  (reorder_bist_fail)
  );

  svb_mbist #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (34),
    .COUNT      (1),
    .TWO_PORT   (1'b0)
  ) u_table_bist (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .start (bist_start),
    .rdata (table_bist_rdata),
    .ce    (table_bist_ce),
    .we    (table_bist_we),
    .addr  (table_bist_addr),
    .wdata (table_bist_wdata),
    .re    (table_bist_re),
    .raddr (table_bist_raddr),
    .done  (table_bist_done),
    .fail  (table_bist_fail)
  );

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= reorder_bist_done && table_bist_done && (mbist_done_seen == 4'b1111);
      mbist_fail <= reorder_bist_fail || table_bist_fail || (mbist_fail_seen != 4'b0000);
    end
  end

  // RESET GATES
  // These four outputs fall with their reset pin, without waiting for a
  // clock edge, so no transfer completes while the logic behind it is in
  // reset. Each is a single gate after its pin register.
  assign in_tready = in_tready_register & core_reset_n;
  assign vw_tvalid = vw_tvalid_register & core_reset_n;
  assign pl_tvalid = pl_tvalid_register & core_reset_n;
  assign ring_out_valid = ring_out_valid_register & ring_reset_n;

endmodule
