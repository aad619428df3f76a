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
  output logic [3:0]          view_credit,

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

  // LANDING QUEUES
  // Four views for each slice, written straight from the slice ports.
  logic [3:0]         landing_valid;
  logic [3:0][127:0]  landing_view;
  logic [3:0][8:0]    landing_seq;
  logic [3:0]         landing_pop;

  for (genvar slice = 0; slice < 4; slice++) begin : g_landing
    logic [3:0][136:0] entries;
    logic [1:0]        write_pointer;
    logic [1:0]        read_pointer;
    logic [2:0]        count;

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic         entry_enable;
      logic         entry_clock;
      logic [136:0] entry_data;

      assign entry_enable = slice_view_valid[slice] && (write_pointer == 2'(entry));

      svb_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_data <= {slice_view_seq[slice], slice_view_data[slice]};
      end

      assign entries[entry] = entry_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        write_pointer <= write_pointer + 2'(slice_view_valid[slice]);
        read_pointer <= read_pointer + 2'(landing_pop[slice]);
        count <= count + 3'(slice_view_valid[slice]) - 3'(landing_pop[slice]);
      end
    end

    assign landing_valid[slice] = count != 3'd0;
    assign {landing_seq[slice], landing_view[slice]} = entries[read_pointer];
  end

  // COLUMN WRITE PORTS
  // Each view column takes one view a cycle, round robin among the slices.
  logic [3:0][1:0]   last_winner;
  logic [3:0][1:0]   winner;
  logic [3:0]        column_write;
  logic [3:0][6:0]   write_row;
  logic [3:0][127:0] write_view;

  always_comb begin
    landing_pop = '0;
    for (int column = 0; column < 4; column++) begin
      winner[column] = last_winner[column];
      column_write[column] = 1'b0;
      for (int step = 4; step >= 1; step--) begin
        logic [1:0] candidate;
        candidate = last_winner[column] + 2'(step);
        if (landing_valid[candidate] && landing_seq[candidate][1:0] == 2'(column)) begin
          winner[column] = candidate;
          column_write[column] = 1'b1;
        end
      end
      write_row[column] = landing_seq[winner[column]][8:2];
      write_view[column] = landing_view[winner[column]];
      if (column_write[column])
        landing_pop[winner[column]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= {4{2'd3}};
      view_credit <= '0;
    end else begin
      view_credit <= landing_pop;
      for (int column = 0; column < 4; column++) begin
        if (column_write[column])
          last_winner[column] <= winner[column];
      end
    end
  end

  // ENTRY VALID BITS
  // A row's bits clear the cycle after its views reach the pins, which
  // keeps the pin's ready off the 512 valid bits.
  logic [127:0][3:0] entry_valid;
  logic              confirm;
  logic              cleared;
  logic [6:0]        cleared_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      if (cleared)
        entry_valid[cleared_row] <= 4'd0;
      for (int column = 0; column < 4; column++) begin
        if (column_write[column])
          entry_valid[write_row[column]][column] <= 1'b1;
      end
    end
  end

  // READER
  // A full row is read when more views follow it or the column has ended,
  // and the last row once all of the column's views are in it. The read
  // is registered before it reaches the macros, and the read data goes
  // straight into the pin register. When that register is held by
  // vw_tready, both reads in flight are dropped and read again, so no skid
  // storage is needed.
  logic [19:0] issue_views;
  logic [19:0] pending;
  logic        column_ended;
  logic        issue_enable;
  logic [6:0]  read_row;
  logic [3:0]  row_valid;
  logic [3:0]  last_mask;
  logic        issue_full;
  logic        issue_partial;
  logic        issue_empty;
  logic        read_issue;
  logic        read_macros;
  logic        request_valid;
  logic        request_read;
  logic [3:0]  request_mask;
  logic        request_last;
  logic [19:0] request_views;
  logic        reply_valid;
  logic        reply_read;
  logic [3:0]  reply_mask;
  logic        reply_last;
  logic [19:0] reply_views;
  logic        hold;
  logic        drop;

  assign pending = strings_dealt - issue_views;
  assign read_row = issue_views[8:2];
  assign row_valid = entry_valid[read_row];
  assign last_mask = (pending[1:0] == 2'd1) ? 4'b0001 : ((pending[1:0] == 2'd2) ? 4'b0011 : 4'b0111);

  assign issue_full = (row_valid == 4'b1111) && ((pending > 20'd4) || (column_ended && pending == 20'd4));
  assign issue_partial = column_ended && (pending != 20'd0) && (pending < 20'd4) && ((row_valid & last_mask) == last_mask);
  assign issue_empty = column_ended && (pending == 20'd0);
  assign read_issue = issue_enable && !mbist_en && (issue_full || issue_partial || issue_empty);
  assign read_macros = read_issue && !issue_empty;

  assign hold = vw_tvalid && !vw_tready;
  assign confirm = reply_valid && !hold;
  assign drop = reply_valid && hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cleared <= 1'b0;
    else
      cleared <= confirm && reply_read;
    cleared_row <= reply_views[8:2];
  end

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
      request_last <= !issue_full || (column_ended && pending == 20'd4);
      request_views <= issue_views;
    end
    if (request_valid) begin
      reply_read <= request_read;
      reply_mask <= request_mask;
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
          issue_views <= issue_views + 20'(issue_full ? 3'd4 : 3'(pending));
          if (!issue_full || (column_ended && pending == 20'd4))
            issue_enable <= 1'b0;
        end
        if (column_end)
          column_ended <= 1'b1;
      end
    end
  end

  // MACROS
  logic [3:0][127:0] read_data;

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar half = 0; half < 2; half++) begin : g_half
      svb_rf_128x64 u_rf (
        .clk        (clk),
        .we         (column_write[column]),
        .waddr      (write_row[column]),
        .wdata      (write_view[column][64*half +: 64]),
        .re         (request_read),
        .raddr      (request_views[8:2]),
        .rdata      (read_data[column][64*half +: 64]),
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
  // The macro output enters the pin register with only its clear, so views
  // past the mask leave as zeros.
  logic output_clock;

  svb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (confirm),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    for (int column = 0; column < 4; column++)
      vw_tdata[128*column +: 128] <= (reply_read && reply_mask[column]) ? read_data[column] : 128'd0;
    vw_tuser <= reply_mask;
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
      if (vw_tuser[column] && vw_tdata[128*column +: 32] > 32'(limit))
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
