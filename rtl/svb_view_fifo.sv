// View FIFO in a register-file pair that sends one view a cycle to the top.
module svb_view_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mbist_en,

  // Views in
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [8:0]   push_seq,
  output logic         room,

  // Register-file ports
  output logic         file_we,
  output logic [5:0]   file_waddr,
  output logic [127:0] file_wdata,
  output logic         file_re,
  output logic [5:0]   file_raddr,
  input  logic [127:0] file_rdata,

  // Views out
  output logic         view_valid,
  output logic [127:0] view_data,
  output logic [8:0]   view_seq
);

  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [6:0]       count;
  logic             send;
  logic             sent;
  logic [8:0]       sent_seq;
  logic [63:0][8:0] seq_store;

  // WRITE
  assign file_we = push;
  assign file_waddr = write_pointer;
  assign file_wdata = push_data;

  always_ff @(posedge clk) begin
    if (push)
      seq_store[write_pointer] <= push_seq;
  end

  // Three views can be in the packer behind the one it takes now
  assign room = (count <= 7'd60);

  // READ
  assign send = (count != 7'd0) && !mbist_en;
  assign file_re = send;
  assign file_raddr = read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      sent <= 1'b0;
      view_valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 6'd1;
      if (send)
        read_pointer <= read_pointer + 6'd1;
      if (push && !send)
        count <= count + 7'd1;
      else if (send && !push)
        count <= count - 7'd1;
      sent <= send;
      view_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      sent_seq <= seq_store[read_pointer];
  end

  // OUTPUT REGISTERS
  logic output_clock;

  svb_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (sent),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    view_data <= file_rdata;
    view_seq <= sent_seq;
  end

endmodule
