// Buffer-index allocator that grants spare indices to the slices.
module svb_allocator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              column_start,

  // Slice requests
  input  logic [3:0]        slice_refill_req,

  // Grants
  output logic [3:0]        grant_valid,
  output logic [3:0][17:0]  grant_index,
  output logic [18:0]       given_count
);

  // REQUESTS
  // Requests wait in a small count for each slice, because a slice can roll
  // over twice before its first request is granted.
  logic [3:0]      refill_seen;
  logic [3:0][1:0] waiting;
  logic [1:0]      startup;
  logic [1:0]      last_served;

  always_ff @(posedge clk) begin
    if (!rst_n)
      refill_seen <= '0;
    else
      refill_seen <= slice_refill_req;
  end

  // ROUND ROBIN NUMBERING
  logic [3:0]      granting;
  logic [3:0][1:0] position;
  logic [3:0][1:0] order;
  logic [2:0]      granted_count;
  logic [1:0]      last_next;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      position[slice] = 2'(slice) - last_served - 2'd1;
      granting[slice] = (startup == 2'd0) && !column_start && (waiting[slice] != 2'd0);
    end
    granted_count = '0;
    last_next = last_served;
    for (int slice = 0; slice < 4; slice++) begin
      order[slice] = '0;
      for (int other = 0; other < 4; other++) begin
        if (granting[other] && position[other] < position[slice])
          order[slice] = order[slice] + 2'd1;
      end
      granted_count = granted_count + 3'(granting[slice]);
    end
    for (int step = 0; step < 4; step++) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (granting[slice] && position[slice] == 2'(step))
          last_next = 2'(slice);
      end
    end
  end

  // GRANTS
  // Two grants go to every slice at a column start, indices 0 to 7.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      startup <= '0;
      last_served <= 2'd3;
      given_count <= '0;
      grant_valid <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (column_start)
          waiting[slice] <= 2'd0;
        else
          waiting[slice] <= waiting[slice] + 2'(refill_seen[slice]) - 2'(granting[slice]);
      end
      if (column_start) begin
        startup <= 2'd2;
        last_served <= 2'd3;
        given_count <= '0;
        grant_valid <= '0;
      end else if (startup != 2'd0) begin
        startup <= startup - 2'd1;
        given_count <= given_count + 19'd4;
        grant_valid <= 4'b1111;
      end else begin
        given_count <= given_count + 19'(granted_count);
        last_served <= last_next;
        grant_valid <= granting;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (startup != 2'd0)
        grant_index[slice] <= given_count[17:0] + 18'(slice);
      else if (granting[slice])
        grant_index[slice] <= given_count[17:0] + 18'(order[slice]);
    end
  end

endmodule
