// View former that builds the 16-byte view of every string from its pieces.
module svb_view_former (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  // Pieces from the packer
  input  logic         piece_valid,
  input  logic [255:0] piece_data,
  input  logic [4:0]   piece_first,
  input  logic [5:0]   piece_count,
  input  logic         piece_start,
  input  logic         piece_end,
  input  logic [1:0]   piece_kind,
  input  logic [15:0]  piece_length,
  input  logic [8:0]   piece_seq,
  input  logic [4:0]   piece_got,
  input  logic [9:0]   piece_offset,
  input  logic [31:0]  piece_buffer_index,

  // Views to the view FIFO
  output logic         view_push,
  output logic [127:0] view_data,
  output logic [8:0]   view_seq
);

  localparam logic [1:0] KIND_SHORT = 2'd0;
  localparam logic [1:0] KIND_REJECTED = 2'd2;

  // INLINE BYTES
  logic [4:0]        rotate_amount;
  logic [511:0]      doubled;
  logic [95:0]       inline_bytes;
  logic [11:0]       inline_mask;
  logic [5:0]        piece_stop;

  assign rotate_amount = piece_first - piece_got;
  assign doubled = {piece_data, piece_data};
  assign inline_bytes = doubled[{1'b0, rotate_amount, 3'b000} +: 96];
  assign piece_stop = {1'b0, piece_got} + piece_count;

  always_comb begin
    for (int position = 0; position < 12; position++)
      inline_mask[position] = (5'(position) >= piece_got) && (6'(position) < piece_stop);
  end

  // ASSEMBLE STAGE
  logic              assemble_valid;
  logic              assemble_start;
  logic              assemble_end;
  logic [1:0]        assemble_kind;
  logic [15:0]       assemble_length;
  logic [8:0]        assemble_seq;
  logic [9:0]        assemble_offset;
  logic [31:0]       assemble_buffer_index;
  logic [11:0][7:0]  assemble_bytes;
  logic [11:0]       assemble_mask;
  logic              stage_clock;

  svb_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      assemble_valid <= 1'b0;
    else if (advance)
      assemble_valid <= piece_valid;
  end

  always_ff @(posedge stage_clock) begin
    if (piece_valid) begin
      assemble_start <= piece_start;
      assemble_end <= piece_end;
      assemble_kind <= piece_kind;
      assemble_length <= piece_length;
      assemble_seq <= piece_seq;
      assemble_offset <= piece_offset;
      assemble_buffer_index <= piece_buffer_index;
      assemble_bytes <= inline_bytes;
      assemble_mask <= inline_mask;
    end
  end

  // STRING ASSEMBLY
  logic [11:0][7:0]  assembled;
  logic [11:0][7:0]  assembled_next;
  logic [1:0]        string_kind;
  logic [15:0]       string_length;
  logic [8:0]        string_seq;
  logic [9:0]        string_offset;
  logic [31:0]       string_buffer_index;
  logic [1:0]        kind_now;
  logic [15:0]       length_now;
  logic [8:0]        seq_now;
  logic [9:0]        offset_now;
  logic [31:0]       buffer_index_now;
  logic              view_now;
  logic [127:0]      view_value;

  always_comb begin
    for (int position = 0; position < 12; position++) begin
      if (assemble_mask[position])
        assembled_next[position] = assemble_bytes[position];
      else if (assemble_start)
        assembled_next[position] = 8'd0;
      else
        assembled_next[position] = assembled[position];
    end
  end

  assign kind_now = assemble_start ? assemble_kind : string_kind;
  assign length_now = assemble_start ? assemble_length : string_length;
  assign seq_now = assemble_start ? assemble_seq : string_seq;
  assign offset_now = assemble_start ? assemble_offset : string_offset;
  assign buffer_index_now = assemble_start ? assemble_buffer_index : string_buffer_index;

  always_ff @(posedge stage_clock) begin
    if (assemble_valid) begin
      assembled <= assembled_next;
      string_kind <= kind_now;
      string_length <= length_now;
      string_seq <= seq_now;
      string_offset <= offset_now;
      string_buffer_index <= buffer_index_now;
    end
  end

  // Every view leaves at its string's last piece, so no view reaches the
  // host ahead of the bytes it stands for, rejected ones included.
  assign view_now = assemble_valid && assemble_end;

  always_comb begin
    if (kind_now == KIND_SHORT)
      view_value = {assembled_next, 16'd0, length_now};
    else if (kind_now == KIND_REJECTED)
      view_value = {96'd0, 16'd0, length_now};
    else
      view_value = {22'd0, offset_now, buffer_index_now, assembled_next[3:0], 16'd0, length_now};
  end

  // OUTPUT STAGE
  logic              out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= view_now;
  end

  always_ff @(posedge stage_clock) begin
    if (view_now) begin
      view_data <= view_value;
      view_seq <= seq_now;
    end
  end

  assign view_push = advance && out_valid;

endmodule
