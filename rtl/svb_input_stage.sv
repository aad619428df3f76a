// Input pin register that steers each beat to the cutter or the gather path.
module svb_input_stage (
  input  logic         clk,
  input  logic         rst_n,

  // Pins
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [69:0]  in_tuser,

  // Admission
  input  logic         accept_enable,
  input  logic         gather_only,
  input  logic         column_drained,
  input  logic         start_waiting,
  input  logic         start_waiting_next,

  // Pack beats to the cutter
  input  logic         pack_room,
  input  logic         pack_room_after,
  output logic         pack_push,

  // Gather beats to the lookup
  input  logic         gather_room,
  input  logic         gather_room_after,
  output logic         gather_push,

  // Held beat
  output logic [255:0] beat_data,
  output logic [5:0]   beat_bytes,
  output logic         beat_two_views,
  output logic         beat_last,
  output logic [69:0]  beat_user,
  output logic [3:0]   beat_length_valid
);

  logic ready;
  logic held;
  logic accept;
  logic move;
  logic [31:0] beat_keep;
  logic held_next;
  logic drain_hold;
  logic drain_hold_next;
  logic next_gather;
  logic batch_open;
  logic batch_open_next;
  logic gather_next;

  assign in_tready = ready;
  assign accept = in_tvalid && ready;

  // BYTE COUNT
  // The valid bytes are contiguous from byte 0, so their count is found by
  // a binary search of the keep bits rather than by adding them.
  always_comb begin
    logic [5:0] count;
    count = '0;
    if (beat_keep[31]) begin
      count = 6'd32;
    end else begin
      for (int level = 4; level >= 0; level--) begin
        if (beat_keep[5'(count + 6'((1 << level) - 1))])
          count = count + 6'(1 << level);
      end
    end
    beat_bytes = count;
  end

  // STEERING
  assign pack_push = held && !beat_user[0] && pack_room;
  assign gather_push = held && beat_user[0] && gather_room && !start_waiting;
  assign move = pack_push || gather_push;
  assign held_next = accept || (held && !move);

  // The beat after a column's last pack beat waits for the drain, so the
  // ready register drops in the same cycle as that beat is taken.
  assign drain_hold_next = (drain_hold && !column_drained) || (accept && !in_tuser[0] && in_tlast);

  // GATHERS BETWEEN COLUMNS
  // While only gather beats may be taken, the ready register rises for a
  // gather beat already offered at the pins, or inside an open batch. The
  // host holds an offered beat until it is taken, so a column's first beat
  // is never taken this way.
  assign next_gather = accept ? in_tuser[0] : beat_user[0];
  assign batch_open_next = (accept && in_tuser[0]) ? !in_tlast : batch_open;
  assign gather_next = batch_open_next || (in_tvalid && !accept && in_tuser[0]);

  // PIN REGISTERS
  // The length-valid bits are held a second time for the length queue,
  // which splits their load.

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= in_tdata;
      beat_keep <= in_tkeep;
      beat_two_views <= in_tkeep[16];
      beat_last <= in_tlast;
      beat_user <= in_tuser;
      beat_length_valid <= {in_tuser[53], in_tuser[36], in_tuser[19], in_tuser[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      ready <= 1'b0;
      drain_hold <= 1'b0;
      batch_open <= 1'b0;
    end else begin
      held <= held_next;
      drain_hold <= drain_hold_next;
      batch_open <= batch_open_next;
      ready <= (accept_enable || (gather_only && gather_next)) && !drain_hold_next
               && (!held_next || (pack_room_after && gather_room_after && !(start_waiting_next && next_gather)));
    end
  end

endmodule
