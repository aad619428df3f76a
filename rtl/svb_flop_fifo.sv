// Small flip-flop FIFO with a clock gate on every entry.
module svb_flop_fifo #(
  parameter int ENTRIES = 4,
  parameter int WIDTH   = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           load,
  input  logic                           push,
  input  logic [WIDTH-1:0]               push_data,
  input  logic                           pop,
  output logic                           head_valid,
  output logic [WIDTH-1:0]               head_data
);

  localparam int POINTER_WIDTH = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(ENTRIES - 1);

  logic [COUNT_WIDTH-1:0]            count;
  logic [POINTER_WIDTH-1:0]          write_pointer;
  logic [POINTER_WIDTH-1:0]          read_pointer;
  logic [ENTRIES-1:0][WIDTH-1:0]     entries;

  // ENTRY STORAGE
  // An entry is loaded on load and kept on push. A load without a push
  // only writes the free entry at the write pointer.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic             entry_enable;
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    assign entry_enable = load && (write_pointer == POINTER_WIDTH'(index));

    svb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_data;
    end

    assign entries[index] = entry_data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      if (push && !pop)
        count <= count + COUNT_WIDTH'(1);
      else if (pop && !push)
        count <= count - COUNT_WIDTH'(1);
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entries[read_pointer];

endmodule
