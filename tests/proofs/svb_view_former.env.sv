  // PIECE ORDER
  // The packer shares the core reset, so after a reset every string's
  // first piece carries piece_start. A piece is taken with advance.
  logic in_string = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      in_string <= 1'b0;
    else if (advance && piece_valid)
      in_string <= !piece_end;
  end

  always @* begin
    if (piece_valid && !piece_start) assume (in_string);
    if (piece_valid && piece_start) assume (!in_string);
  end

  // FUNCTIONAL MODE
  always @* assume (!scan_en);
