// Output pin register with a small skid queue in front of it.
module svb_output_stage #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int RESET_WIDTH = 0           // upper data bits cleared by reset
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Producer
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_accept,
  output logic [2:0]       occupancy,

  // Pins
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] skid_entry;
  logic [POINTER_WIDTH-1:0]    skid_write;
  logic [POINTER_WIDTH-1:0]    skid_read;
  logic [2:0]                  skid_count;
  logic                        hold;
  logic                        skid_pop;
  logic                        skid_push;
  logic                        bypass;
  logic                        output_enable;
  logic                        data_enable;
  logic                        output_clock;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    advance = (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // The pin's ready holds the output register directly, so a beat stays
  // on the pins until the edge where it is taken. Every next state is
  // formed for both values of ready, which then only selects, because
  // ready arrives late.
  logic [2:0]               count_if_moving;
  logic [2:0]               count_if_holding;
  logic [POINTER_WIDTH-1:0] write_if_moving;
  logic [POINTER_WIDTH-1:0] write_if_holding;
  logic                     push_if_moving;

  assign hold = valid && !ready;
  assign skid_pop = !hold && (skid_count != 3'd0);
  assign bypass = push && !hold && (skid_count == 3'd0);
  assign skid_push = push && !bypass;
  assign push_accept = !hold || (skid_count != 3'(DEPTH));
  assign occupancy = skid_count + 3'(valid);

  assign push_if_moving = push && (skid_count != 3'd0);
  assign count_if_moving = skid_count + 3'(push_if_moving) - 3'(skid_count != 3'd0);
  assign count_if_holding = skid_count + 3'(push);
  assign write_if_moving = push_if_moving ? advance(skid_write) : skid_write;
  assign write_if_holding = push ? advance(skid_write) : skid_write;

  // SKID QUEUE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_enable;
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    assign entry_enable = skid_push && (skid_write == POINTER_WIDTH'(entry));

    svb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_data;
    end

    assign skid_entry[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      skid_write <= hold ? write_if_holding : write_if_moving;
      if (skid_pop)
        skid_read <= advance(skid_read);
      skid_count <= hold ? count_if_holding : count_if_moving;
    end
  end

  // PIN REGISTER
  // The data loads only with a beat, so the pins keep the last beat while
  // valid is low.
  assign output_enable = !hold;
  assign data_enable = output_enable && (skid_pop || push);

  svb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  localparam int PLAIN_WIDTH = WIDTH - RESET_WIDTH;

  logic [WIDTH-1:0]       next_data;
  logic [PLAIN_WIDTH-1:0] plain_data;

  assign next_data = skid_pop ? skid_entry[skid_read] : push_data;

  always_ff @(posedge output_clock) begin
    plain_data <= next_data[PLAIN_WIDTH-1:0];
  end

  // Flags among the data are cleared by reset and whenever no beat is on
  // the pins, so that they are never unknown, as a four-state check needs.
  if (RESET_WIDTH > 0) begin : g_reset_data
    logic [RESET_WIDTH-1:0] reset_data;

    always_ff @(posedge clk) begin
      if (!rst_n)
        reset_data <= '0;
      else if (output_enable)
        reset_data <= (skid_pop || push) ? next_data[WIDTH-1:PLAIN_WIDTH] : '0;
    end

    assign data = {reset_data, plain_data};
  end else begin : g_plain_data
    assign data = plain_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else if (!hold)
      valid <= skid_pop || push;
  end

endmodule
