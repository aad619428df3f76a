  // FUNCTIONAL MODE
  always @* assume (!scan_en);

  // COLUMN LIMIT
  // The top clips MAX_LENGTH, so the slice sees a limit of 12 to 1,024.
  always @* assume ((cfg_limit >= 11'd12) && (cfg_limit <= 11'd1024));

  // SPARE GRANTS
  // The allocator grants two indices after each column start and one for
  // each refill request, and a column starts only once every grant of the
  // previous one has arrived.
  logic [2:0] owed = 3'd0;

  always @(posedge clk) begin
    if (!rst_n)
      owed <= 3'd0;
    else if (col_start)
      owed <= 3'd2;
    else
      owed <= owed + {2'd0, gold_refill_req} - {2'd0, grant_valid};
  end

  always @* begin
    if (grant_valid) assume ((owed != 3'd0) && !col_start);
    if (col_start) assume (owed == 3'd0);
  end

  // COLUMN ORDER
  // Pieces and the column end come between a column start and the end,
  // and the next column starts only after col_done.
  logic active = 1'b0;
  logic ended = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      ended <= 1'b0;
    end else if (col_start) begin
      active <= 1'b1;
      ended <= 1'b0;
    end else begin
      if (gold_col_done)
        active <= 1'b0;
      if (col_end)
        ended <= 1'b1;
    end
  end

  always @* begin
    if (col_start) assume (!active);
    if (lane_valid) assume (active && !ended);
    if (col_end) assume (active && !ended);
  end
