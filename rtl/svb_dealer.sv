// Dealer that ranks the slices by load and drives the four lanes.

// Staging depth. The lane credit loop from the dealer to a slice's staging
// and back is four cycles. The 943 ps grade leaves SVB_STAGE_ENTRIES
// undefined and so has four entries; the 870 ps grade's design descriptions
// define it as 5, so that a rollover's extra packer cycle finds a free entry.
`ifndef SVB_STAGE_ENTRIES
`define SVB_STAGE_ENTRIES 4
`endif

module svb_dealer #(
  parameter int STAGE_ENTRIES = `SVB_STAGE_ENTRIES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Slice reports
  input  logic [3:0][13:0]  slice_load_bytes,
  input  logic [3:0]        slice_lane_credit,

  // Cutter
  input  logic              current_active,
  input  logic [1:0]        current_slice,
  output logic              current_credit,
  output logic [3:0]        free_slices,
  output logic [3:0]        rested_slices,     // free and dealt no piece last cycle
  output logic [3:0][1:0]   slice_order,
  input  logic              drain_active,
  input  logic [3:0][3:0]   closed_buffers,
  input  logic [1:0]        drain_slice,
  input  logic [319:0]      chunk,
  input  logic [3:0]        piece_valid,
  input  logic [3:0][1:0]   piece_slice,
  input  logic [3:0][4:0]   piece_first,
  input  logic [3:0]        piece_wide,
  input  logic [3:0][5:0]   piece_count,
  input  logic [3:0]        piece_start,
  input  logic [3:0]        piece_end,
  input  logic [3:0][15:0]  piece_length,
  input  logic [3:0][8:0]   piece_seq,

  // Lanes
  output logic [319:0]      lane_data,
  output logic [3:0]        lane_valid,
  output logic [3:0]        lane_wide,
  output logic [3:0][4:0]   lane_first,
  output logic [3:0][5:0]   lane_count,
  output logic [3:0]        lane_start,
  output logic [3:0]        lane_end,
  output logic [3:0][15:0]  lane_length,
  output logic [3:0][8:0]   lane_seq,

  // Gather fence
  output logic [3:0][7:0]   pieces_dealt,
  output logic [3:0][7:0]   pieces_done
);

  localparam int CREDIT_WIDTH = $clog2(STAGE_ENTRIES + 1);

  // SLICE REPORTS
  logic [3:0][13:0]           load_reported;
  logic [3:0][CREDIT_WIDTH-1:0] credit;
  logic [3:0][15:0]           load_estimate;
  logic [3:0][5:0]            dealt_now;
  logic [3:0][5:0]            dealt_before;
  logic [3:0][5:0]            dealt_earlier;

  always_ff @(posedge clk) begin
    load_reported <= slice_load_bytes;
  end

  // FREE SLICES
  // A slice is free when it has a staging credit and does not take the
  // rest of the current string this cycle.
  logic [3:0]      candidate;
  logic [3:0][1:0] rank;
  logic [3:0][1:0] by_load;

  // The counters take the dealt pieces from the lane registers, a cycle
  // late, which keeps the cut off their inputs. A credit is free when the
  // counter exceeds the piece still to be counted.
  logic [3:0] has_credit;

  always_comb begin
    for (int slice = 0; slice < 4; slice++)
      has_credit[slice] = credit[slice] > CREDIT_WIDTH'(lane_valid[slice]);
  end

  assign current_credit = has_credit[current_slice];

  always_comb begin
    for (int slice = 0; slice < 4; slice++)
      candidate[slice] = has_credit[slice] && !(current_active && current_slice == 2'(slice));
  end

  // Ranking by closed buffers and then by load, ties to the lower slice
  // number, with the slice whose buffer pl_ is draining put last. A long
  // string dealt to that slice takes both of its banks and stops the drain
  // halfway through the buffer. A slice with no free slot goes after it,
  // since a long string that does not fit its open buffer would stop the
  // input until a whole buffer has drained. Each slice takes one string a
  // row, so the order sets when in the row a slice takes it: the slices
  // with the most closed buffers come last, which gives the drain, which
  // serves them first, time to free a slot. The ranking is registered, so
  // it lags the estimate by a cycle.
  logic [3:0] draining;

  always_comb begin
    for (int slice = 0; slice < 4; slice++)
      draining[slice] = drain_active && drain_slice == 2'(slice);
  end

  // Closed buffers from the payload packer's counts, taken a cycle late.
  // A count of 15 is a close message running behind its last pull, and a
  // count of 8 has no free slot, as has 7.
  logic [3:0][2:0] backlog;
  logic [3:0]      no_slot;

  always_comb begin
    for (int slice = 0; slice < 4; slice++)
      no_slot[slice] = backlog[slice] == 3'd7;
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++)
      backlog[slice] <= (closed_buffers[slice] > 4'd7) ? ((closed_buffers[slice] == 4'd8) ? 3'd7 : 3'd0)
                        : closed_buffers[slice][2:0];
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      rank[slice] = '0;
      for (int other = 0; other < 4; other++) begin
        if (other != slice) begin
          if ((no_slot[slice] && !no_slot[other])
              || (no_slot[slice] == no_slot[other] && draining[slice] && !draining[other])
              || (no_slot[slice] == no_slot[other] && draining[slice] == draining[other]
                  && backlog[slice] > backlog[other])
              || (no_slot[slice] == no_slot[other] && draining[slice] == draining[other]
                  && backlog[slice] == backlog[other]
                  && (load_estimate[other] < load_estimate[slice]
                      || (load_estimate[other] == load_estimate[slice] && other < slice))))
            rank[slice] = rank[slice] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++)
      by_load[rank[slice]] <= 2'(slice);
  end

  assign free_slices = candidate;
  assign rested_slices = candidate & ~lane_valid;
  assign slice_order = by_load;

  // LANE SELECTION
  logic [3:0][3:0] select;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int piece = 0; piece < 4; piece++)
        select[slice][piece] = piece_valid[piece] && piece_slice[piece] == 2'(slice);
    end
  end

  logic       chunk_enable;
  logic       chunk_clock;

  assign chunk_enable = piece_valid[0];

  svb_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_enable),
    .test_enable (scan_en),
    .gated_clk   (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    lane_data <= chunk;
  end

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++)
        lane_valid[slice] <= select[slice] != '0;
    end
  end

  // A lane's descriptor loads only with a piece, because the slice reads
  // it only with lane_valid.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [4:0]  first;
      logic        wide;
      logic [5:0]  count;
      logic        start;
      logic        stop;
      logic [15:0] length;
      logic [8:0]  sequence_number;
      first = '0;
      wide = 1'b0;
      count = '0;
      start = 1'b0;
      stop = 1'b0;
      length = '0;
      sequence_number = '0;
      for (int piece = 0; piece < 4; piece++) begin
        if (select[slice][piece]) begin
          first = first | piece_first[piece];
          wide = wide | piece_wide[piece];
          count = count | piece_count[piece];
          start = start | piece_start[piece];
          stop = stop | piece_end[piece];
          length = length | piece_length[piece];
          sequence_number = sequence_number | piece_seq[piece];
        end
      end
      if (select[slice] != '0) begin
        lane_first[slice] <= first;
        lane_wide[slice] <= wide;
        lane_count[slice] <= count;
        lane_start[slice] <= start;
        lane_end[slice] <= stop;
        lane_length[slice] <= length;
        lane_seq[slice] <= sequence_number;
        dealt_now[slice] <= count;
      end
    end
  end

  // PIECE COUNTS
  // A gather waits until the pieces dealt ahead of it have left staging.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pieces_dealt <= '0;
      pieces_done <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        pieces_dealt[slice] <= pieces_dealt[slice] + 8'(lane_valid[slice]);
        pieces_done[slice] <= pieces_done[slice] + 8'(slice_lane_credit[slice]);
      end
    end
  end

  // CREDITS AND LOAD
  // The credit counters take the slice's lane_credit straight from the
  // port, which keeps the credit loop at four cycles, the most that four
  // staging entries can cover at one piece a cycle.
  // The estimate adds the bytes dealt in the last three cycles to the load
  // last reported, which covers the report's own delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        credit[slice] <= CREDIT_WIDTH'(STAGE_ENTRIES);
        load_estimate[slice] <= '0;
        dealt_before[slice] <= '0;
        dealt_earlier[slice] <= '0;
      end
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        credit[slice] <= credit[slice] - CREDIT_WIDTH'(lane_valid[slice]) + CREDIT_WIDTH'(slice_lane_credit[slice]);
        dealt_before[slice] <= lane_valid[slice] ? dealt_now[slice] : 6'd0;
        dealt_earlier[slice] <= dealt_before[slice];
        load_estimate[slice] <= 16'(load_reported[slice]) + 16'(lane_valid[slice] ? dealt_now[slice] : 6'd0)
                                + 16'(dealt_before[slice]) + 16'(dealt_earlier[slice]);
      end
    end
  end

endmodule
