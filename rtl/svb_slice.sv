// One hardened slice of the string-view column builder.

// Staging depth. The lane credit loop from the dealer to a slice's staging
// and back is four cycles. The 943 ps grade leaves SVB_STAGE_ENTRIES
// undefined and so has four entries; the 870 ps grade's design descriptions
// define it as 5, so that a rollover's extra packer cycle finds a free entry.
`ifndef SVB_STAGE_ENTRIES
`define SVB_STAGE_ENTRIES 4
`endif

module svb_slice #(
  parameter int STAGE_ENTRIES = `SVB_STAGE_ENTRIES
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // Test
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_en,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,

  // Column
  input  logic [10:0]  cfg_limit,
  input  logic [31:0]  cfg_index_base,
  input  logic         col_start,
  input  logic         col_end,
  output logic         col_done,

  // Lane
  input  logic         lane_valid,
  input  logic [319:0] lane_data,
  input  logic         lane_wide,
  input  logic [4:0]   lane_first,
  input  logic [5:0]   lane_count,
  input  logic         lane_start,
  input  logic         lane_end,
  input  logic [15:0]  lane_length,
  input  logic [8:0]   lane_seq,
  output logic         lane_credit,
  output logic [13:0]  load_bytes,

  // Spares and table
  input  logic         grant_valid,
  input  logic [17:0]  grant_index,
  output logic         refill_req,
  output logic         tbl_valid,
  output logic [1:0]   tbl_op,
  output logic [17:0]  tbl_index,
  output logic [2:0]   tbl_slot,
  output logic [10:0]  tbl_fill,

  // Views
  output logic         view_valid,
  output logic [127:0] view_data,
  output logic [8:0]   view_seq,

  // Gather requests
  input  logic         gq_valid,
  input  logic [2:0]   gq_slot,
  input  logic [17:0]  gq_index,
  input  logic [9:0]   gq_offset,
  input  logic [10:0]  gq_length,
  output logic         gq_credit,

  // Return
  input  logic         rt_pull,
  input  logic         rt_pull_kind,
  output logic         rt_valid,
  output logic         rt_kind,
  output logic [255:0] rt_data,
  output logic [5:0]   rt_count,
  output logic         rt_last,
  output logic         rt_flag,
  output logic [17:0]  rt_index,
  output logic         rt_drain_avail,
  output logic         rt_drain_last,
  output logic         rt_gather_avail
);

  logic clk;
  logic rst_n;

  assign clk = clk_core;
  assign rst_n = rst_core_n;

  // Chains are stitched after placement
  assign scan_out = '0;

  // INPUT REGISTERS
  logic         mbist_en_q;
  logic         mbist_start_q;
  logic [10:0]  cfg_limit_q;
  logic [31:0]  cfg_index_base_q;
  logic         col_start_q;
  logic         col_end_q;
  logic         lane_valid_q;
  logic [255:0] lane_data_q;
  logic [4:0]   lane_first_q;
  logic [5:0]   lane_count_q;
  logic         lane_start_q;
  logic         lane_end_q;
  logic [15:0]  lane_length_q;
  logic [8:0]   lane_seq_q;
  logic         grant_valid_q;
  logic [17:0]  grant_index_q;
  logic         gq_valid_q;
  logic [2:0]   gq_slot_q;
  logic [17:0]  gq_index_q;
  logic [9:0]   gq_offset_q;
  logic [10:0]  gq_length_q;
  logic         rt_pull_q;
  logic         rt_pull_kind_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_en_q <= 1'b0;
      mbist_start_q <= 1'b0;
      col_start_q <= 1'b0;
      col_end_q <= 1'b0;
      lane_valid_q <= 1'b0;
      grant_valid_q <= 1'b0;
      gq_valid_q <= 1'b0;
      rt_pull_q <= 1'b0;
    end else begin
      mbist_en_q <= mbist_en;
      mbist_start_q <= mbist_start;
      col_start_q <= col_start;
      col_end_q <= col_end;
      lane_valid_q <= lane_valid;
      grant_valid_q <= grant_valid;
      gq_valid_q <= gq_valid;
      rt_pull_q <= rt_pull;
    end
  end

  always_ff @(posedge clk) begin
    cfg_limit_q <= cfg_limit;
    cfg_index_base_q <= cfg_index_base;
    rt_pull_kind_q <= rt_pull_kind;
  end

  // Data registers load only with their valid. The top drives a new chunk
  // on lane_data in every cycle, whichever lane takes it. A piece that
  // begins at chunk byte 8 or later takes bytes 32 to 39 in place of bytes
  // 0 to 7, because the packer reads a piece modulo 32.
  always_ff @(posedge clk) begin
    if (grant_valid)
      grant_index_q <= grant_index;
  end

  always_ff @(posedge clk) begin
    if (gq_valid) begin
      gq_slot_q <= gq_slot;
      gq_index_q <= gq_index;
      gq_offset_q <= gq_offset;
      gq_length_q <= gq_length;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      lane_data_q <= {lane_data[255:64], lane_wide ? lane_data[319:256] : lane_data[63:0]};
      lane_first_q <= lane_first;
      lane_count_q <= lane_count;
      lane_start_q <= lane_start;
      lane_end_q <= lane_end;
      lane_length_q <= lane_length;
      lane_seq_q <= lane_seq;
    end
  end

  // APPEND PACKER
  logic         advance;
  logic         view_room;
  logic         lane_pop;
  logic [5:0]   lane_pop_count;
  logic         free_valid;
  logic [2:0]   free_slot;
  logic         open_event;
  logic [2:0]   open_event_slot;
  logic [17:0]  open_event_index;
  logic         fill_update;
  logic [2:0]   fill_update_slot;
  logic [10:0]  fill_update_value;
  logic         close_event;
  logic [2:0]   close_event_slot;
  logic         commit_update;
  logic [2:0]   commit_update_slot;
  logic [10:0]  commit_update_value;
  logic         flush_req;
  logic [2:0]   flush_slot;
  logic         piece_valid;
  logic [255:0] piece_data;
  logic [4:0]   piece_first;
  logic [5:0]   piece_count;
  logic         piece_start;
  logic         piece_end;
  logic [1:0]   piece_kind;
  logic [15:0]  piece_length;
  logic [8:0]   piece_seq;
  logic [4:0]   piece_got;
  logic [9:0]   piece_offset;
  logic [31:0]  piece_buffer_index;
  logic         write_valid;
  logic [1:0]   write_bank_enable;
  logic [7:0]   write_row [2];
  logic [127:0] write_data [2];

  svb_append_packer #(
    .STAGE_ENTRIES (STAGE_ENTRIES)
  ) u_packer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .lane_valid          (lane_valid_q),
    .lane_data           (lane_data_q),
    .lane_first          (lane_first_q),
    .lane_count          (lane_count_q),
    .lane_start          (lane_start_q),
    .lane_end            (lane_end_q),
    .lane_length         (lane_length_q),
    .lane_seq            (lane_seq_q),
    .lane_pop            (lane_pop),
    .lane_pop_count      (lane_pop_count),
    .cfg_limit           (cfg_limit_q),
    .cfg_index_base      (cfg_index_base_q),
    .col_start           (col_start_q),
    .col_end             (col_end_q),
    .col_done            (col_done),
    .grant_valid         (grant_valid_q),
    .grant_index         (grant_index_q),
    .refill_req          (refill_req),
    .tbl_valid           (tbl_valid),
    .tbl_op              (tbl_op),
    .tbl_index           (tbl_index),
    .tbl_slot            (tbl_slot),
    .tbl_fill            (tbl_fill),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .open_event          (open_event),
    .open_event_slot     (open_event_slot),
    .open_event_index    (open_event_index),
    .fill_update         (fill_update),
    .fill_update_slot    (fill_update_slot),
    .fill_update_value   (fill_update_value),
    .close_event         (close_event),
    .close_event_slot    (close_event_slot),
    .commit_update       (commit_update),
    .commit_update_slot  (commit_update_slot),
    .commit_update_value (commit_update_value),
    .flush_req           (flush_req),
    .flush_slot          (flush_slot),
    .advance             (advance),
    .view_room           (view_room),
    .piece_valid         (piece_valid),
    .piece_data          (piece_data),
    .piece_first         (piece_first),
    .piece_count         (piece_count),
    .piece_start         (piece_start),
    .piece_end           (piece_end),
    .piece_kind          (piece_kind),
    .piece_length        (piece_length),
    .piece_seq           (piece_seq),
    .piece_got           (piece_got),
    .piece_offset        (piece_offset),
    .piece_buffer_index  (piece_buffer_index),
    .write_valid         (write_valid),
    .write_bank_enable   (write_bank_enable),
    .write_row           (write_row),
    .write_data          (write_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_credit <= 1'b0;
    else
      lane_credit <= lane_pop;
  end

  // VIEW FORMER
  logic         view_push;
  logic [127:0] view_push_data;
  logic [8:0]   view_push_seq;

  svb_view_former u_view_former (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .piece_valid        (piece_valid),
    .piece_data         (piece_data),
    .piece_first        (piece_first),
    .piece_count        (piece_count),
    .piece_start        (piece_start),
    .piece_end          (piece_end),
    .piece_kind         (piece_kind),
    .piece_length       (piece_length),
    .piece_seq          (piece_seq),
    .piece_got          (piece_got),
    .piece_offset       (piece_offset),
    .piece_buffer_index (piece_buffer_index),
    .view_push          (view_push),
    .view_data          (view_push_data),
    .view_seq           (view_push_seq)
  );

  // SLOT STATE
  logic             drained_event;
  logic [2:0]       drained_slot;
  logic [5:0]       drained_bytes;
  logic             gather_increment;
  logic [2:0]       gather_increment_slot;
  logic             gather_decrement;
  logic [2:0]       gather_decrement_slot;
  logic             reserved_valid;
  logic [2:0]       reserved_slot;
  logic [7:0]       owner_valid;
  logic [7:0][17:0] owner_index;
  logic [7:0][10:0] fill;
  logic [7:0][10:0] committed;

  svb_slot_state u_slot_state (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .col_start             (col_start_q),
    .open_event            (open_event),
    .open_slot             (open_event_slot),
    .open_index            (open_event_index),
    .fill_update           (fill_update),
    .fill_slot             (fill_update_slot),
    .fill_value            (fill_update_value),
    .close_event           (close_event),
    .close_slot            (close_event_slot),
    .commit_update         (commit_update),
    .commit_slot           (commit_update_slot),
    .commit_value          (commit_update_value),
    .drained_event         (drained_event),
    .drained_slot          (drained_slot),
    .gather_increment      (gather_increment),
    .gather_increment_slot (gather_increment_slot),
    .gather_decrement      (gather_decrement),
    .gather_decrement_slot (gather_decrement_slot),
    .reserved_valid        (reserved_valid),
    .reserved_slot         (reserved_slot),
    .owner_valid           (owner_valid),
    .owner_index           (owner_index),
    .fill                  (fill),
    .committed             (committed),
    .free_valid            (free_valid),
    .free_slot             (free_slot)
  );

  // BANK DATA CAPTURE
  logic [3:0][63:0] ram_rdata;
  logic [255:0]     bank_data;
  logic             read_issued;
  logic             capture_clock;
  logic [1:0]       drain_grant;
  logic             gather_grant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_issued <= 1'b0;
    else
      read_issued <= (drain_grant != 2'b00) || gather_grant;
  end

  svb_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    bank_data <= ram_rdata;
  end

  // DRAIN READER
  logic [1:0]   drain_request;
  logic         drain_paired;
  logic [7:0]   drain_row [2];
  logic         drain_beat_read;
  logic         drain_pop;
  logic         drain_head_valid;
  logic [255:0] drain_head_data;
  logic [5:0]   drain_head_count;
  logic         drain_head_last;
  logic [17:0]  drain_head_index;

  svb_drain_reader u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .close_event   (close_event),
    .close_slot    (close_event_slot),
    .fill          (fill),
    .owner_index   (owner_index),
    .drained_event (drained_event),
    .drained_slot  (drained_slot),
    .drained_bytes (drained_bytes),
    .beat_read     (drain_beat_read),
    .read_request  (drain_request),
    .read_paired   (drain_paired),
    .read_row      (drain_row),
    .read_grant    (drain_grant),
    .bank_data     (bank_data),
    .pull          (rt_pull_q && !rt_pull_kind_q),
    .pop           (drain_pop),
    .head_valid    (drain_head_valid),
    .head_data     (drain_head_data),
    .head_count    (drain_head_count),
    .head_last     (drain_head_last),
    .head_index    (drain_head_index),
    .beat_added    (rt_drain_avail),
    .added_last    (rt_drain_last)
  );

  // GATHER PATH
  logic         gather_request;
  logic [7:0]   gather_row [2];
  logic         gather_pop;
  logic         gather_head_valid;
  logic [255:0] gather_head_data;
  logic [5:0]   gather_head_count;
  logic         gather_head_last;
  logic         gather_head_flag;

  svb_gather_path u_gather (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .request_valid         (gq_valid_q),
    .request_slot          (gq_slot_q),
    .request_index         (gq_index_q),
    .request_offset        (gq_offset_q),
    .request_length        (gq_length_q),
    .request_credit        (gq_credit),
    .owner_valid           (owner_valid),
    .owner_index           (owner_index),
    .fill                  (fill),
    .committed             (committed),
    .open_event            (open_event),
    .open_slot             (open_event_slot),
    .reserved_valid        (reserved_valid),
    .reserved_slot         (reserved_slot),
    .gather_increment      (gather_increment),
    .gather_increment_slot (gather_increment_slot),
    .gather_decrement      (gather_decrement),
    .gather_decrement_slot (gather_decrement_slot),
    .flush_req             (flush_req),
    .flush_slot            (flush_slot),
    .read_request          (gather_request),
    .read_row              (gather_row),
    .read_grant            (gather_grant),
    .bank_data             (bank_data),
    .pull                  (rt_pull_q && rt_pull_kind_q),
    .pop                   (gather_pop),
    .head_valid            (gather_head_valid),
    .head_data             (gather_head_data),
    .head_count            (gather_head_count),
    .head_last             (gather_head_last),
    .head_flag             (gather_head_flag),
    .beat_added            (rt_gather_avail)
  );

  // BANK ARBITER
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [7:0] bank_addr [2];

  svb_bank_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .mbist_en          (mbist_en_q),
    .write_valid       (write_valid),
    .write_bank_enable (write_bank_enable),
    .write_row         (write_row),
    .advance           (advance),
    .drain_request     (drain_request),
    .drain_paired      (drain_paired),
    .drain_row         (drain_row),
    .drain_grant       (drain_grant),
    .gather_request    (gather_request),
    .gather_row        (gather_row),
    .gather_grant      (gather_grant),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr)
  );

  // RETURN PATH
  // A pulled beat leaves from the output registers two cycles after its
  // pull. Every return port is zero between beats, so the top can merge
  // the four slices with a plain OR.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rt_valid <= 1'b0;
    else
      rt_valid <= rt_pull_q;
  end

  // These have no reset of their own. They load a pulled beat, clear in
  // the next cycle or in reset, and hold their zeros in between. A reset
  // lasts at least two cycles, so a beat pulled as it asserts is cleared
  // before it ends.
  always_ff @(posedge clk) begin
    if (rt_pull_q) begin
      rt_kind <= rt_pull_kind_q;
      rt_data <= rt_pull_kind_q ? gather_head_data : drain_head_data;
      rt_count <= rt_pull_kind_q ? gather_head_count : drain_head_count;
      rt_last <= rt_pull_kind_q ? gather_head_last : drain_head_last;
      rt_flag <= rt_pull_kind_q && gather_head_flag;
      rt_index <= rt_pull_kind_q ? 18'd0 : drain_head_index;
    end else if (rt_valid || !rst_n) begin
      rt_kind <= 1'b0;
      rt_data <= '0;
      rt_count <= '0;
      rt_last <= 1'b0;
      rt_flag <= 1'b0;
      rt_index <= '0;
    end
  end

  assign drain_pop = rt_pull_q && !rt_pull_kind_q && drain_head_valid;
  assign gather_pop = rt_pull_q && rt_pull_kind_q && gather_head_valid;

  // LOAD
  logic [14:0] staged_bytes;
  logic [14:0] drain_bytes;
  logic [14:0] load_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_bytes <= '0;
      drain_bytes <= '0;
      load_bytes <= '0;
    end else begin
      staged_bytes <= staged_bytes + (lane_valid_q ? 15'(lane_count_q) : 15'd0) - (lane_pop ? 15'(lane_pop_count) : 15'd0);
      drain_bytes <= drain_bytes + (close_event ? 15'(fill[close_event_slot]) : 15'd0) - (drain_beat_read ? 15'(drained_bytes) : 15'd0);
      load_bytes <= (load_total > 15'd16383) ? 14'd16383 : load_total[13:0];
    end
  end

  assign load_total = staged_bytes + drain_bytes;

  // VIEW FIFO
  logic         file_we;
  logic [5:0]   file_waddr;
  logic [127:0] file_wdata;
  logic         file_re;
  logic [5:0]   file_raddr;
  logic [1:0][63:0] file_rdata;

  svb_view_fifo u_view_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .mbist_en    (mbist_en_q),
    .push        (view_push),
    .push_data   (view_push_data),
    .push_seq    (view_push_seq),
    .room        (view_room),
    .file_we     (file_we),
    .file_waddr  (file_waddr),
    .file_wdata  (file_wdata),
    .file_re     (file_re),
    .file_raddr  (file_raddr),
    .file_rdata  (file_rdata),
    .view_valid  (view_valid),
    .view_data   (view_data),
    .view_seq    (view_seq)
  );

  // MEMORY BIST
  logic             bist_start;
  logic             ram_bist_ce;
  logic             ram_bist_we;
  logic [7:0]       ram_bist_addr;
  logic [63:0]      ram_bist_wdata;
  logic             ram_bist_done;
  logic             ram_bist_fail;
  logic             file_bist_we;
  logic [5:0]       file_bist_waddr;
  logic [63:0]      file_bist_wdata;
  logic             file_bist_re;
  logic [5:0]       file_bist_raddr;
  logic             file_bist_done;
  logic             file_bist_fail;

  assign bist_start = mbist_en_q && mbist_start_q;

  svb_mbist #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64),
    .COUNT      (4),
    .TWO_PORT   (1'b0)
  ) u_mbist_ram (
    .clk   (clk),
    .rst_n (rst_n),
    .start (bist_start),
    .rdata (ram_rdata),
    .ce    (ram_bist_ce),
    .we    (ram_bist_we),
    .addr  (ram_bist_addr),
    .wdata (ram_bist_wdata),
    .re    (),
    .raddr (),
    .done  (ram_bist_done),
    .fail  (ram_bist_fail)
  );

  svb_mbist #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64),
    .COUNT      (2),
    .TWO_PORT   (1'b1)
  ) u_mbist_file (
    .clk   (clk),
    .rst_n (rst_n),
    .start (bist_start),
    .rdata (file_rdata),
    .ce    (),
    .we    (file_bist_we),
    .addr  (file_bist_waddr),
    .wdata (file_bist_wdata),
    .re    (file_bist_re),
    .raddr (file_bist_raddr),
    .done  (file_bist_done),
    .fail  (file_bist_fail)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= ram_bist_done && file_bist_done;
      mbist_fail <= ram_bist_fail || file_bist_fail;
    end
  end

  // PAYLOAD BANKS
  // Bank b holds words of one parity in two macros side by side.
  for (genvar macro = 0; macro < 4; macro++) begin : g_bank_macro
    svb_ram_256x64 u_ram (
      .clk        (clk),
      .ce         (bank_ce[macro / 2]),
      .we         (bank_we[macro / 2]),
      .addr       (bank_addr[macro / 2]),
      .wdata      (write_data[macro / 2][64 * (macro % 2) +: 64]),
      .rdata      (ram_rdata[macro]),
      .bist_mode  (mbist_en_q),
      .bist_ce    (ram_bist_ce),
      .bist_we    (ram_bist_we),
      .bist_addr  (ram_bist_addr),
      .bist_wdata (ram_bist_wdata)
    );
  end

  // VIEW FIFO FILES
  for (genvar half = 0; half < 2; half++) begin : g_view_file
    svb_rf_64x64 u_file (
      .clk        (clk),
      .we         (file_we),
      .waddr      (file_waddr),
      .wdata      (file_wdata[64 * half +: 64]),
      .re         (file_re),
      .raddr      (file_raddr),
      .rdata      (file_rdata[half]),
      .bist_mode  (mbist_en_q),
      .bist_we    (file_bist_we),
      .bist_waddr (file_bist_waddr),
      .bist_wdata (file_bist_wdata),
      .bist_re    (file_bist_re),
      .bist_raddr (file_bist_raddr)
    );
  end

  // REFILL LATENCY CHECK
  // Every refill must be granted within six cycles of its request, counted
  // at the ports. The two grants that follow a column start were never
  // requested and are not counted.
  logic [1:0] refill_waiting;
  logic [2:0] refill_age [2];
  logic [1:0] unrequested_grants;
  logic       grant_counted;

  assign grant_counted = grant_valid && (unrequested_grants == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_waiting <= '0;
      refill_age[0] <= '0;
      refill_age[1] <= '0;
      unrequested_grants <= '0;
    end else begin
      assert (!(refill_waiting[0] && (refill_age[0] > 3'd6)))
        else $error("refill request waited more than six cycles for its grant");
      assert (!(refill_waiting[1] && refill_req && !grant_counted))
        else $error("third refill request outstanding");

      if (col_start)
        unrequested_grants <= 2'd2;
      else if (grant_valid && (unrequested_grants != 2'd0))
        unrequested_grants <= unrequested_grants - 2'd1;

      if (grant_counted && refill_waiting[0]) begin
        if (refill_waiting[1]) begin
          refill_age[0] <= (refill_age[1] == 3'd7) ? 3'd7 : refill_age[1] + 3'd1;
          refill_waiting[1] <= refill_req;
          refill_age[1] <= 3'd1;
        end else begin
          refill_waiting[0] <= refill_req;
          refill_age[0] <= 3'd1;
        end
      end else begin
        if (refill_waiting[0])
          refill_age[0] <= (refill_age[0] == 3'd7) ? 3'd7 : refill_age[0] + 3'd1;
        if (refill_waiting[1])
          refill_age[1] <= (refill_age[1] == 3'd7) ? 3'd7 : refill_age[1] + 3'd1;
        if (refill_req && !refill_waiting[0]) begin
          refill_waiting[0] <= 1'b1;
          refill_age[0] <= 3'd1;
        end else if (refill_req) begin
          refill_waiting[1] <= 1'b1;
          refill_age[1] <= 3'd1;
        end
      end
    end
  end

endmodule
