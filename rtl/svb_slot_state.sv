// Owner, fill, state and gather count of the eight buffer slots.
module svb_slot_state (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             col_start,

  // Packer events
  input  logic             open_event,
  input  logic [2:0]       open_slot,
  input  logic [17:0]      open_index,
  input  logic             fill_update,
  input  logic [2:0]       fill_slot,
  input  logic [10:0]      fill_value,
  input  logic             close_event,
  input  logic [2:0]       close_slot,
  input  logic             commit_update,
  input  logic [2:0]       commit_slot,
  input  logic [10:0]      commit_value,

  // Drain and gather events
  input  logic             drained_event,
  input  logic [2:0]       drained_slot,
  input  logic             gather_increment,
  input  logic [2:0]       gather_increment_slot,
  input  logic             gather_decrement,
  input  logic [2:0]       gather_decrement_slot,
  input  logic             reserved_valid,
  input  logic [2:0]       reserved_slot,

  // State
  output logic [7:0]       owner_valid,
  output logic [7:0][17:0] owner_index,
  output logic [7:0][10:0] fill,
  output logic [7:0][10:0] committed,
  output logic             free_valid,
  output logic [2:0]       free_slot
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_OPEN = 2'd1;
  localparam logic [1:0] SLOT_CLOSED = 2'd2;

  logic [7:0][1:0] state;
  logic [7:0][2:0] gather_count;

  // SLOT REGISTERS
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic increment;
    logic decrement;

    assign increment = gather_increment && (gather_increment_slot == 3'(slot));
    assign decrement = gather_decrement && (gather_decrement_slot == 3'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[slot] <= SLOT_FREE;
        owner_valid[slot] <= 1'b0;
        gather_count[slot] <= '0;
        fill[slot] <= '0;
        committed[slot] <= '0;
      end else begin
        if (open_event && (open_slot == 3'(slot)))
          state[slot] <= SLOT_OPEN;
        else if (close_event && (close_slot == 3'(slot)))
          state[slot] <= SLOT_CLOSED;
        else if (drained_event && (drained_slot == 3'(slot)))
          state[slot] <= SLOT_FREE;

        if (col_start)
          owner_valid[slot] <= 1'b0;
        else if (open_event && (open_slot == 3'(slot)))
          owner_valid[slot] <= 1'b1;

        if (increment && !decrement)
          gather_count[slot] <= gather_count[slot] + 3'd1;
        else if (decrement && !increment)
          gather_count[slot] <= gather_count[slot] - 3'd1;

        if (fill_update && (fill_slot == 3'(slot)))
          fill[slot] <= fill_value;
        else if (open_event && (open_slot == 3'(slot)))
          fill[slot] <= '0;

        if (open_event && (open_slot == 3'(slot)))
          committed[slot] <= '0;
        else if (commit_update && (commit_slot == 3'(slot)) && (commit_value > committed[slot]))
          committed[slot] <= commit_value;
      end
    end

    always_ff @(posedge clk) begin
      if (open_event && (open_slot == 3'(slot)))
        owner_index[slot] <= open_index;
    end
  end

  // FREE SLOT CHOICE
  // Slots are taken in turn after the last one opened, so a drained buffer
  // stays readable by gathers for as long as possible. A slot with gathers
  // still reading, or whose gather check has just passed, is skipped.
  logic [2:0] last_opened;
  logic [7:0] candidate;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_opened <= 3'd7;
    else if (open_event)
      last_opened <= open_slot;
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++)
      candidate[slot] = (state[slot] == SLOT_FREE) && (gather_count[slot] == '0) && !(reserved_valid && (reserved_slot == 3'(slot)));
  end

  always_comb begin
    free_valid = 1'b0;
    free_slot = '0;
    for (int step = 8; step >= 1; step--) begin
      if (candidate[3'(last_opened + 3'(step))]) begin
        free_valid = 1'b1;
        free_slot = last_opened + 3'(step);
      end
    end
  end

endmodule
