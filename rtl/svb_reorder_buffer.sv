// View reorder buffer that returns the views of a column in sequence order.
module svb_reorder_buffer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                mbist_en,

  // Slice views
  input  logic [3:0]          slice_view_valid,
  input  logic [3:0][127:0]   slice_view_data,
  input  logic [3:0][8:0]     slice_view_seq,

  // Column
  input  logic                column_start,
  input  logic                column_end,
  input  logic [19:0]         strings_dealt,
  input  logic [10:0]         limit,
  output logic                row_read,
  output logic                column_views_sent,
  output logic [2:0]          rejected_views,

  // Pins
  input  logic                vw_tready,
  output logic                vw_tvalid,
  output logic [511:0]        vw_tdata,
  output logic [3:0]          vw_tuser,
  output logic                vw_tlast,

  // BIST
  input  logic                bist_we,
  input  logic [6:0]          bist_waddr,
  input  logic [63:0]         bist_wdata,
  input  logic                bist_re,
  input  logic [6:0]          bist_raddr,
  output logic [8*64-1:0]     bist_rdata
);

  // VIEW PORTS
  // Every slice writes its own register-file pair. The dealer gives the
  // four strings of a row to four different slices, so a slice holds
  // exactly one view of each row and its pair never takes two views of a
  // row.
  logic [3:0]         port_valid;
  logic [3:0][127:0]  port_view;
  logic [3:0][8:0]    port_seq;

  for (genvar slice = 0; slice < 4; slice++) begin : g_port
    logic         port_clock;
    logic [127:0] view;
    logic [8:0]   sequence_number;

    svb_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_view_valid[slice]),
      .test_enable (scan_en),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      view <= slice_view_data[slice];
      sequence_number <= slice_view_seq[slice];
    end

    assign port_view[slice] = view;
    assign port_seq[slice] = sequence_number;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= '0;
    else
      port_valid <= slice_view_valid;
  end

  // VIEW COLUMN
  // A length never exceeds 16 bits, so bits 17:16 of a view are free in
  // the macros and carry the view's column. The reader finds each column
  // by it and clears it on the way to the pins.
  logic [3:0][127:0] write_view;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      write_view[slice] = port_view[slice];
      write_view[slice][17:16] = port_seq[slice][1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++)
      assert (!rst_n || !port_valid[slice] || port_view[slice][31:16] == 16'd0)
        else $error("view of slice %0d has a length over 16 bits", slice);
  end

  // ROWS WRITTEN
  // A slice sends its views in sequence order and holds exactly one view
  // of every row, so the rows it has written are a count. A row is in a
  // slice's pair once that count has passed it.
  logic [3:0][7:0] rows_written;
  logic            confirm;

  always_ff @(posedge clk) begin
    if (!rst_n || column_start) begin
      rows_written <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++)
        rows_written[slice] <= rows_written[slice] + 8'(port_valid[slice]);
    end
  end

  // READER
  // A full row is read as soon as its four views are in, and the last row
  // once the column has ended and all of its views are in. The read
  // is registered before it reaches the macros, and the read data goes
  // straight into the pin register. When that register is held by
  // vw_tready, both reads in flight are dropped and read again, so no skid
  // storage is needed.
  logic [19:0] issue_views;
  logic [9:0]  pending;           // at most 512
  logic        column_ended;
  logic        issue_enable;
  logic [3:0]  row_slices;
  logic [2:0]  slices_in;
  logic [3:0]  last_mask;
  logic        issue_full;
  logic        issue_partial;
  logic        issue_empty;
  logic        read_issue;
  logic        read_macros;
  logic        request_valid;
  logic        request_read;
  logic [3:0]  request_mask;
  logic [3:0]  request_slices;
  logic        request_last;
  logic [19:0] request_views;
  logic        reply_valid;
  logic        reply_read;
  logic [3:0]  reply_mask;
  logic [3:0]  reply_slices;
  logic        reply_last;
  logic [19:0] reply_views;
  logic        hold;
  logic        drop;

  assign pending = strings_dealt[9:0] - issue_views[9:0];

  always_comb begin
    for (int slice = 0; slice < 4; slice++)
      row_slices[slice] = rows_written[slice] != issue_views[9:2];
  end
  assign slices_in = 3'(row_slices[0]) + 3'(row_slices[1]) + 3'(row_slices[2]) + 3'(row_slices[3]);

  assign last_mask = (pending[1:0] == 2'd1) ? 4'b0001 : ((pending[1:0] == 2'd2) ? 4'b0011 : 4'b0111);

  // A full row leaves at once. When it turns out to be the column's last,
  // an empty beat carries vw_tlast after it.
  assign issue_full = (row_slices == 4'b1111);
  assign issue_partial = column_ended && (pending != 10'd0) && (pending < 10'd4) && (slices_in == 3'(pending));
  assign issue_empty = column_ended && (pending == 10'd0);
  assign read_issue = issue_enable && !mbist_en && (issue_full || issue_partial || issue_empty);
  assign read_macros = read_issue && !issue_empty;

  assign hold = vw_tvalid && !vw_tready;
  assign confirm = reply_valid && !hold;
  assign drop = reply_valid && hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_read <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      request_valid <= read_issue && !drop;
      request_read <= read_macros && !drop;
      reply_valid <= request_valid && !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      request_mask <= issue_full ? 4'b1111 : (issue_partial ? last_mask : 4'b0000);
      request_slices <= row_slices;
      request_last <= !issue_full || (column_ended && pending == 10'd4);
      request_views <= issue_views;
    end
    if (request_valid) begin
      reply_read <= request_read;
      reply_mask <= request_mask;
      reply_slices <= request_slices;
      reply_last <= request_last;
      reply_views <= request_views;
    end
  end

  // The issue point moves on with every read and falls back to the
  // dropped row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_views <= '0;
      column_ended <= 1'b0;
      issue_enable <= 1'b0;
      row_read <= 1'b0;
      column_views_sent <= 1'b0;
    end else begin
      row_read <= confirm && reply_read;
      column_views_sent <= confirm && reply_last;
      if (column_start) begin
        issue_views <= '0;
        column_ended <= 1'b0;
        issue_enable <= 1'b1;
      end else begin
        if (drop) begin
          issue_views <= reply_views;
          issue_enable <= 1'b1;
        end else if (read_issue) begin
          issue_views <= issue_full ? issue_views + 20'd4 : strings_dealt;
          if (!issue_full || (column_ended && pending == 10'd4))
            issue_enable <= 1'b0;
        end
        if (column_end)
          column_ended <= 1'b1;
      end
    end
  end

  // MACROS
  logic [3:0][127:0] read_data;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    for (genvar half = 0; half < 2; half++) begin : g_half
      svb_rf_128x64 u_rf (
        .clk        (clk),
        .we         (port_valid[slice]),
        .waddr      (port_seq[slice][8:2]),
        .wdata      (write_view[slice][64*half +: 64]),
        .re         (request_read),
        .raddr      (request_views[8:2]),
        .rdata      (read_data[slice][64*half +: 64]),
        .bist_mode  (mbist_en),
        .bist_we    (bist_we),
        .bist_waddr (bist_waddr),
        .bist_wdata (bist_wdata),
        .bist_re    (bist_re),
        .bist_raddr (bist_raddr)
      );
    end
  end

  assign bist_rdata = read_data;

  // PIN REGISTERS
  // Each column takes the pair whose view carries its column, among the
  // pairs that hold a view of the row. Views past the mask leave as zeros.
  logic              output_clock;
  logic [3:0][127:0] column_view;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_view[column] = '0;
      for (int slice = 0; slice < 4; slice++) begin
        if (reply_slices[slice] && read_data[slice][17:16] == 2'(column))
          column_view[column] = column_view[column] | read_data[slice];
      end
      column_view[column][17:16] = 2'd0;
    end
  end

  svb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (confirm),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // The row keeps its own column's limit, since the next column may start
  // while the row waits on vw_tready.
  logic [10:0] row_limit;

  always_ff @(posedge output_clock) begin
    for (int column = 0; column < 4; column++)
      vw_tdata[128*column +: 128] <= (reply_read && reply_mask[column]) ? column_view[column] : 128'd0;
    vw_tuser <= reply_mask;
    row_limit <= limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      vw_tlast <= 1'b0;
    else if (confirm)
      vw_tlast <= reply_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      vw_tvalid <= 1'b0;
    else if (!hold)
      vw_tvalid <= reply_valid;
  end

  // REJECTED VIEWS
  logic [2:0] rejected_count;

  always_comb begin
    rejected_count = '0;
    for (int column = 0; column < 4; column++) begin
      if (vw_tuser[column] && vw_tdata[128*column +: 32] > 32'(row_limit))
        rejected_count = rejected_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rejected_views <= '0;
    else
      rejected_views <= (vw_tvalid && vw_tready) ? rejected_count : 3'd0;
  end

endmodule
