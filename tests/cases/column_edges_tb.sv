// Directed testbench for the edges of a column and the status crossing.

// MACRO MODELS
`include "models/fakeram_256x64.v"
`include "models/fakeregfile_64x64.v"
`include "models/fakeregfile_128x64.v"
`include "models/fakeram7_256x34.v"

module column_edges_tb;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [69:0]  user;
  } in_beat_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        done;
    logic [3:0]  node;
    logic [5:0]  address;
    logic [31:0] data;
  } ring_packet_t;

  typedef logic [7:0] bytes_t[$];
  typedef int unsigned words_t[$];
  typedef bit flags_t[$];
  typedef logic [127:0] views_t[$];
  typedef int unsigned lengths_t[$];

  localparam logic [3:0] RING_NODE = 4'd2;
  localparam int         Q = 16;                 // strings outstanding at the end of a beat
  localparam longint     RUN_LIMIT = 600000;     // core cycles for the whole run
  localparam int         FETCH_WAIT = 120;       // core cycles for a ring write to be fetched

  // DUT PORTS

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b1;

  logic         in_tvalid;
  logic         in_tready;
  logic [255:0] in_tdata;
  logic [31:0]  in_tkeep;
  logic         in_tlast;
  logic [69:0]  in_tuser;

  logic         vw_tvalid;
  logic         vw_tready = 1'b1;
  logic [511:0] vw_tdata;
  logic [3:0]   vw_tuser;
  logic         vw_tlast;

  logic         pl_tvalid;
  logic         pl_tready = 1'b1;
  logic [255:0] pl_tdata;
  logic [31:0]  pl_tkeep;
  logic         pl_tlast;
  logic [123:0] pl_tuser;

  ring_packet_t ring_in = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_done;
  logic [3:0]   ring_out_node;
  logic [5:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;
  logic         mbist_en = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  svb_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tdata       (in_tdata),
    .in_tkeep       (in_tkeep),
    .in_tlast       (in_tlast),
    .in_tuser       (in_tuser),
    .vw_tvalid      (vw_tvalid),
    .vw_tready      (vw_tready),
    .vw_tdata       (vw_tdata),
    .vw_tuser       (vw_tuser),
    .vw_tlast       (vw_tlast),
    .pl_tvalid      (pl_tvalid),
    .pl_tready      (pl_tready),
    .pl_tdata       (pl_tdata),
    .pl_tkeep       (pl_tkeep),
    .pl_tlast       (pl_tlast),
    .pl_tuser       (pl_tuser),
    .ring_in_valid  (ring_in.valid),
    .ring_in_write  (ring_in.write),
    .ring_in_done   (ring_in.done),
    .ring_in_node   (ring_in.node),
    .ring_in_addr   (ring_in.address),
    .ring_in_data   (ring_in.data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // CLOCKS

  initial forever begin
    #0.471 clk_core = 1'b1;
    #0.472 clk_core = 1'b0;
  end

  // Ring clock starts at an odd phase to the core clock
  initial begin
    #1.317;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // ERRORS

  int     error_count = 0;
  string  current_case = "start-up";
  int     case_errors[string];
  string  first_error[string];
  longint cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (!case_errors.exists(current_case)) begin
      case_errors[current_case] = 0;
      first_error[current_case] = message;
    end
    case_errors[current_case]++;
    if (case_errors[current_case] <= 8) $display("ERROR cycle %0d [%s]: %s", cycle, current_case, message);
  endfunction

  // RANDOM NUMBERS

  longint unsigned random_state = 64'h6a09_e667_f3bc_c909;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // STRING CONTENTS

  function automatic logic [7:0] string_byte(int column, int k, int i);
    int unsigned mix;
    mix = (column * 32'h9e37_79b9) ^ (k * 32'h85eb_ca6b) ^ (i * 32'hc2b2_ae35);
    mix ^= mix >> 15;
    mix *= 32'h2c1b_3c6d;
    mix ^= mix >> 12;
    return mix[7:0];
  endfunction

  // BENCH STATE

  in_beat_t input_queue[$];
  int       gap_queue[$];      // idle cycles before each queued beat
  bit       in_present = 1'b0;
  in_beat_t presented = '0;
  bit       checks_on = 1'b0;
  bit       crossing_checks = 1'b0;
  int       pl_percent = 100;  // share of cycles with pl_tready high
  int       vw_percent = 100;  // share of cycles with vw_tready high, when below 100
  int       column_number = 0;

  assign in_tvalid = in_present;
  assign in_tdata = presented.data;
  assign in_tkeep = presented.keep;
  assign in_tlast = presented.last;
  assign in_tuser = presented.user;

  // port activity
  longint   last_in_cycle = 0;
  longint   last_vw_cycle = 0;
  longint   last_pl_cycle = 0;
  int       starts_taken = 0;
  int       ends_taken = 0;
  longint   start_offer_cycle = 0;  // first cycle the latest start beat was on the pins
  longint   start_cycle = 0;
  longint   end_cycle = 0;
  longint   last_row_cycle = 0;     // first offered
  longint   list_cycle = 0;

  // fetched ENABLE inside the block
  bit       enable_probe = 1'b0;
  logic     enable_before = 1'b1;
  int       enable_falls = 0;
  int       enable_faults = 0;
  longint   enable_fall_cycle = 0;  // first cycle with the fetched ENABLE back at 0

  // gather batch timing
  bit       batch_offered = 1'b0;
  longint   batch_first_cycle = 0;  // cycle before the first beat is on the pins
  int       batch_beats = 0;
  int       batch_spans[$];         // cycles from the first beat offered to the last taken
  int       batch_sizes[$];

  // views by column since the last core reset
  views_t   view_log;
  views_t   view_columns[$];
  int       columns_checked = 0;

  // payload by column since the last core reset, keyed by {column, index}
  bytes_t   buffer_store[longint];
  words_t   empty_columns[$];
  words_t   empty_now;
  longint   current_key = 0;
  bit       buffer_open = 1'b0;
  bit       payload_partial = 1'b0;

  // gathered batches
  bytes_t   data_now;
  words_t   offsets_now;
  flags_t   flags_now;
  bytes_t   data_batches[$];
  words_t   offset_batches[$];
  flags_t   flag_batches[$];

  function automatic int count_ones(logic [31:0] value);
    int total;
    total = 0;
    for (int b = 0; b < 32; b++) total += int'(value[b]);
    return total;
  endfunction

  function automatic bit contiguous(logic [31:0] keep);
    int count;
    count = count_ones(keep);
    return count == 32 ? keep == 32'hffff_ffff : keep == (32'h1 << count) - 1;
  endfunction

  function automatic void forget_outputs();
    view_log.delete();
    view_columns.delete();
    columns_checked = 0;
    buffer_store.delete();
    empty_columns.delete();
    empty_now.delete();
    buffer_open = 1'b0;
    payload_partial = 1'b0;
    data_now.delete();
    offsets_now.delete();
    flags_now.delete();
    data_batches.delete();
    offset_batches.delete();
    flag_batches.delete();
  endfunction

  function automatic string port_state();
    string text;
    if (in_present && in_tready !== 1'b1)
      text = $sformatf("in_ stopped (in_tready low) since cycle %0d with %0d beats waiting", last_in_cycle, input_queue.size() + 1);
    else
      text = $sformatf("in_ last beat at cycle %0d, %0d beats waiting", last_in_cycle, input_queue.size() + in_present);
    return $sformatf("%s, vw_ last row at cycle %0d, pl_ last beat at cycle %0d, now cycle %0d", text, last_vw_cycle,
                     last_pl_cycle, cycle);
  endfunction

  // OUTPUT MONITORS

  function automatic void payload_beat();
    int count;
    int slot;
    count = count_ones(pl_tkeep);
    if (!contiguous(pl_tkeep)) fail($sformatf("payload pl_tkeep %h not contiguous", pl_tkeep));
    if (pl_tlast) fail("payload beat with pl_tlast");
    if (payload_partial) fail("payload beat after a partial payload beat");
    if (count < 32) payload_partial = 1'b1;
    slot = 0;
    for (int b = 0; b < count; b++) begin
      while (slot < 3 && pl_tuser[2 + slot] && pl_tuser[5 + 5 * slot +: 5] == b) begin
        current_key = {32'(empty_columns.size()), pl_tuser[20 + 32 * slot +: 32]};
        if (buffer_store.exists(current_key)) fail($sformatf("buffer %h started twice", current_key[31:0]));
        buffer_store[current_key] = {};
        buffer_open = 1'b1;
        slot++;
      end
      if (!buffer_open) begin
        fail($sformatf("payload byte %0d before any buffer start", b));
        break;
      end
      buffer_store[current_key].push_back(pl_tdata[8 * b +: 8]);
    end
    if (slot < 3 && pl_tuser[2 + slot]) fail($sformatf("payload start slot %0d out of order", slot));
  endfunction

  function automatic void buffer_list_beat();
    int count;
    count = count_ones(pl_tkeep);
    if (!pl_tlast) fail("buffer list without pl_tlast");
    if (!contiguous(pl_tkeep) || count % 4 != 0) fail($sformatf("buffer list pl_tkeep %h", pl_tkeep));
    empty_now.delete();
    for (int v = 0; v < count / 4; v++) empty_now.push_back(pl_tdata[32 * v +: 32]);
    empty_columns.push_back(empty_now);
    list_cycle = cycle;
    buffer_open = 1'b0;
    payload_partial = 1'b0;
  endfunction

  function automatic void data_beat();
    int count;
    count = count_ones(pl_tkeep);
    if (!contiguous(pl_tkeep)) fail($sformatf("gathered data pl_tkeep %h not contiguous", pl_tkeep));
    if (!pl_tlast && count != 32) fail($sformatf("gathered data beat of %0d bytes without pl_tlast", count));
    for (int b = 0; b < count; b++) data_now.push_back(pl_tdata[8 * b +: 8]);
    if (pl_tlast) begin
      data_batches.push_back(data_now);
      data_now.delete();
    end
  endfunction

  function automatic void offsets_beat();
    int count;
    count = count_ones(pl_tkeep);
    if (!contiguous(pl_tkeep) || count % 4 != 0) fail($sformatf("offsets pl_tkeep %h", pl_tkeep));
    if (!pl_tlast && count != 32) fail($sformatf("offsets beat of %0d offsets without pl_tlast", count / 4));
    for (int v = 0; v < count / 4; v++) begin
      offsets_now.push_back(pl_tdata[32 * v +: 32]);
      flags_now.push_back(pl_tuser[116 + v]);
    end
    if (pl_tlast) begin
      offset_batches.push_back(offsets_now);
      flag_batches.push_back(flags_now);
      offsets_now.delete();
      flags_now.delete();
    end
  endfunction

  // CORE CLOCK DRIVER AND MONITORS

  logic         pl_stalled = 1'b0;
  logic [412:0] pl_held = '0;
  logic         vw_stalled = 1'b0;
  logic [516:0] vw_held = '0;

  always @(posedge clk_core) begin
    bit accepted;
    cycle = cycle + 1;

    if (checks_on && rst_core_n && $isunknown({in_tready, vw_tvalid, vw_tlast, pl_tvalid, pl_tlast}))
      fail($sformatf("control output unknown: in_tready %b vw_tvalid %b vw_tlast %b pl_tvalid %b pl_tlast %b", in_tready,
                     vw_tvalid, vw_tlast, pl_tvalid, pl_tlast));

    // fetched ENABLE, for the fetch-edge case
    if (rst_core_n && enable_before === 1'b1 && dut.u_config_fetch.config_enable === 1'b0) begin
      enable_falls++;
      enable_fall_cycle = cycle;
    end
    enable_before = dut.u_config_fetch.config_enable;

    // input
    accepted = rst_core_n && in_present && in_tready === 1'b1;
    if (accepted) begin
      last_in_cycle = cycle;
      if (!presented.user[0] && presented.user[1]) begin
        starts_taken++;
        start_cycle = cycle;
        if (enable_probe && dut.u_config_fetch.config_enable !== 1'b1) begin
          enable_faults++;
          fail($sformatf("start beat taken at cycle %0d with the fetched ENABLE at %b (offered from cycle %0d, ENABLE fell at cycle %0d)",
                         cycle, dut.u_config_fetch.config_enable, start_offer_cycle, enable_fall_cycle));
        end
      end
      if (!presented.user[0] && presented.last) begin
        ends_taken++;
        end_cycle = cycle;
      end
      if (presented.user[0]) begin
        batch_beats++;
        if (presented.last) begin
          batch_spans.push_back(cycle - batch_first_cycle);
          batch_sizes.push_back(batch_beats);
          batch_offered = 1'b0;
        end
      end
    end

    // views
    if (rst_core_n && vw_tvalid === 1'b1 && vw_tready) begin
      last_vw_cycle = cycle;
      if (!vw_tlast && vw_tuser !== 4'hf) fail($sformatf("view row without vw_tlast has mask %b", vw_tuser));
      if (!(vw_tuser inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) fail($sformatf("view mask %b", vw_tuser));
      for (int i = 0; i < 4; i++) if (vw_tuser[i]) view_log.push_back(vw_tdata[128 * i +: 128]);
      if (vw_tlast) begin
        view_columns.push_back(view_log);
        view_log.delete();
      end
    end

    if (rst_core_n && vw_tvalid === 1'b1 && vw_tlast === 1'b1 && !vw_stalled) last_row_cycle = cycle;

    // payload, gathered data, offsets, buffer list
    if (rst_core_n && pl_tvalid === 1'b1 && pl_tready) begin
      last_pl_cycle = cycle;
      case (pl_tuser[1:0])
        2'd0: payload_beat();
        2'd1: data_beat();
        2'd2: offsets_beat();
        default: buffer_list_beat();
      endcase
    end

    // a stalled beat holds until taken
    if (rst_core_n && pl_stalled && !(pl_tvalid === 1'b1 && {pl_tdata, pl_tkeep, pl_tuser, pl_tlast} === pl_held))
      fail("pl_ beat changed or dropped while stalled");
    if (rst_core_n && vw_stalled && !(vw_tvalid === 1'b1 && {vw_tdata, vw_tuser, vw_tlast} === vw_held))
      fail("vw_ beat changed or dropped while stalled");
    pl_stalled = rst_core_n && pl_tvalid === 1'b1 && !pl_tready;
    pl_held = {pl_tdata, pl_tkeep, pl_tuser, pl_tlast};
    vw_stalled = rst_core_n && vw_tvalid === 1'b1 && !vw_tready;
    vw_held = {vw_tdata, vw_tuser, vw_tlast};

    // drive
    if (rst_core_n && (!in_present || accepted)) begin
      in_present <= 1'b0;
      if (input_queue.size() > 0) begin
        if (gap_queue[0] > 0) begin
          gap_queue[0]--;
        end else begin
          if (input_queue[0].user[0] && !batch_offered) begin
            batch_offered = 1'b1;
            batch_first_cycle = cycle;
            batch_beats = 0;
          end
          if (!input_queue[0].user[0] && input_queue[0].user[1]) start_offer_cycle = cycle + 1;
          presented <= input_queue.pop_front();
          void'(gap_queue.pop_front());
          in_present <= 1'b1;
        end
      end
    end
    pl_tready <= pl_percent >= 100 || random_next() % 100 < pl_percent;
    if (vw_percent < 100) vw_tready <= random_next() % 100 < vw_percent;

    if (cycle > RUN_LIMIT) begin
      fail($sformatf("run passed %0d core cycles: %s", RUN_LIMIT, port_state()));
      finish_run();
    end
  end

  // A core reset loses everything in flight, so the bench forgets it too
  always @(negedge rst_core_n) begin
    input_queue.delete();
    gap_queue.delete();
    in_present = 1'b0;
    batch_offered = 1'b0;
    batch_spans.delete();
    batch_sizes.delete();
    pl_stalled = 1'b0;
    vw_stalled = 1'b0;
    forget_outputs();
  end

  // STATUS CROSSING
  // The status words may change only at a core edge where the request is low
  // and both flops of the ring node's request synchronizer read low.
  longint crossing_faults = 0;

  always @(posedge clk_core) begin
    logic [65:0] words_before;
    logic [65:0] words_after;
    logic        request;
    logic [1:0]  seen;
    words_before = {dut.u_config_fetch.status_word, dut.u_config_fetch.gather_status_word, dut.u_config_fetch.mbist_status_word};
    request = dut.u_config_fetch.fetch_request;
    seen = {dut.u_ring_node.u_request_sync.first_stage, dut.u_ring_node.u_request_sync.second_stage};
    #0.05;
    words_after = {dut.u_config_fetch.status_word, dut.u_config_fetch.gather_status_word, dut.u_config_fetch.mbist_status_word};
    if (crossing_checks && words_after !== words_before && (request !== 1'b0 || seen !== 2'b00)) begin
      crossing_faults++;
      fail($sformatf("status words changed while the ring node may sample them (request %b, synchronizer %b, rst_core_n %b): STATUS %h to %h, GATHER_STATUS %h to %h, MBIST_STATUS %b to %b",
                     request, seen, rst_core_n, words_before[65:34], words_after[65:34], words_before[33:2], words_after[33:2], words_before[1:0], words_after[1:0]));
    end
  end

  // RING ACCESS

  task automatic ring_access(input bit write, input logic [5:0] address, input logic [31:0] value, output logic [31:0] result);
    @(posedge clk_ring);
    ring_in <= '{valid: 1'b1, write: write, done: 1'b0, node: RING_NODE, address: address, data: value};
    @(posedge clk_ring);
    ring_in <= '0;
    repeat (12) begin
      @(posedge clk_ring);
      #0.01;
      if (ring_out_valid === 1'b1 && ring_out_done && ring_out_node == RING_NODE && ring_out_addr == address &&
          ring_out_write == write) begin
        result = ring_out_data;
        return;
      end
    end
    fail($sformatf("ring packet to 0x%02h never came back served", address));
    result = 'x;
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] result;
    ring_access(1'b1, address, value, result);
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [31:0] value);
    ring_access(1'b0, address, 32'h0, value);
  endtask

  // STIMULUS

  function automatic void column_layout(int column, lengths_t lengths, ref logic [7:0] stream[$], ref longint starts[$],
                                        ref longint ends[$]);
    foreach (lengths[k]) begin
      starts.push_back(stream.size());
      for (int i = 0; i < lengths[k]; i++) stream.push_back(string_byte(column, k, i));
      ends.push_back(stream.size());
    end
  endfunction

  // Pacing rules 1 to 3, with an empty string outstanding until every string
  // before it is complete
  function automatic int check_pacing(lengths_t lengths, in_beat_t beats[$], string what);
    longint starts[$];
    longint ends[$];
    logic [7:0] stream[$];
    longint position;
    int received;
    int peak;
    column_layout(0, lengths, stream, starts, ends);
    position = 0;
    received = 0;
    peak = 0;
    foreach (beats[b]) begin
      int open;
      if (beats[b].user[1] != (b == 0) || beats[b].last != (b == beats.size() - 1))
        fail($sformatf("bench error, %s: beat %0d has column_start %b in_tlast %b", what, b, beats[b].user[1], beats[b].last));
      for (int i = 0; i < 4; i++)
        if (beats[b].user[2 + 17 * i]) begin
          if (received >= lengths.size() || beats[b].user[3 + 17 * i +: 16] != lengths[received])
            fail($sformatf("bench error, %s: beat %0d length field %0d out of order", what, b, i));
          received++;
        end
      position += count_ones(beats[b].keep);
      for (int k = received; k < lengths.size(); k++)
        if (starts[k] < position) fail($sformatf("bench error, %s: string %0d has bytes in beat %0d before its length", what, k, b));
      open = 0;
      for (int k = 0; k < received; k++) open += int'(ends[k] > position);
      if (open > Q) fail($sformatf("bench error, %s: %0d strings outstanding after beat %0d", what, open, b));
      if (open > peak) peak = open;
    end
    if (received != lengths.size() || position != stream.size())
      fail($sformatf("bench error, %s: %0d of %0d lengths, %0d of %0d bytes", what, received, lengths.size(), position, stream.size()));
    return peak;
  endfunction

  function automatic longint data_stop(longint position, int sent, longint starts[$], longint total);
    longint stop;
    stop = position + 32 < total ? position + 32 : total;
    if (sent < starts.size() && starts[sent] < stop) stop = starts[sent];
    return stop;
  endfunction

  // Lengths go as early as the four fields and Q allow, data as far as the lengths sent
  function automatic void build_column(int column, lengths_t lengths, ref in_beat_t beats[$]);
    logic [7:0] stream[$];
    longint starts[$];
    longint ends[$];
    longint position;
    int next;
    column_layout(column, lengths, stream, starts, ends);
    position = 0;
    next = 0;
    do begin
      in_beat_t beat;
      int fields;
      longint stop;
      beat = '0;
      beat.user[1] = beats.size() == 0;
      fields = 0;
      stop = data_stop(position, next, starts, stream.size());
      while (next < lengths.size() && fields < 4) begin
        longint trial;
        int open;
        trial = data_stop(position, next + 1, starts, stream.size());
        open = 0;
        for (int k = 0; k <= next; k++) open += int'(ends[k] > trial);
        if (open > Q) break;
        beat.user[2 + 17 * fields] = 1'b1;
        beat.user[3 + 17 * fields +: 16] = lengths[next][15:0];
        fields++;
        next++;
        stop = trial;
      end
      for (longint p = position; p < stop; p++) begin
        beat.data[8 * (p - position) +: 8] = stream[p];
        beat.keep[p - position] = 1'b1;
      end
      position = stop;
      beat.last = position >= stream.size() && next == lengths.size();
      beats.push_back(beat);
    end while (!beats[$].last && beats.size() < 100000);
    void'(check_pacing(lengths, beats, $sformatf("column %0d", column)));
  endfunction

  // One beat for each entry of the plan: a byte count and a count of length fields
  function automatic void build_planned(int column, lengths_t lengths, int plan_bytes[$], int plan_fields[$], ref in_beat_t beats[$]);
    logic [7:0] stream[$];
    longint starts[$];
    longint ends[$];
    longint position;
    int next;
    column_layout(column, lengths, stream, starts, ends);
    position = 0;
    next = 0;
    foreach (plan_bytes[b]) begin
      in_beat_t beat;
      beat = '0;
      beat.user[1] = b == 0;
      for (int i = 0; i < plan_fields[b]; i++) begin
        beat.user[2 + 17 * i] = 1'b1;
        beat.user[3 + 17 * i +: 16] = lengths[next][15:0];
        next++;
      end
      for (int i = 0; i < plan_bytes[b]; i++) begin
        beat.data[8 * i +: 8] = stream[position + i];
        beat.keep[i] = 1'b1;
      end
      position += plan_bytes[b];
      beat.last = b == plan_bytes.size() - 1;
      beats.push_back(beat);
    end
    $display("column %0d: %0d beats, at most %0d strings outstanding", column, beats.size(),
             check_pacing(lengths, beats, $sformatf("column %0d", column)));
  endfunction

  function automatic void build_gather(views_t views, ref in_beat_t beats[$], input int per_beat = 2);
    for (int v = 0; v < views.size(); v += per_beat) begin
      in_beat_t beat;
      beat = '0;
      beat.user[0] = 1'b1;
      beat.data[127:0] = views[v];
      beat.keep = 32'h0000_ffff;
      if (per_beat == 2 && v + 1 < views.size()) begin
        beat.data[255:128] = views[v + 1];
        beat.keep = 32'hffff_ffff;
      end
      beat.last = v + per_beat >= views.size();
      beats.push_back(beat);
    end
  endfunction

  task automatic send(in_beat_t beats[$], int first_gap = 0, int between = 0);
    foreach (beats[i]) begin
      input_queue.push_back(beats[i]);
      gap_queue.push_back(i == 0 ? first_gap : between);
    end
  endtask

  // WAITING

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_batch(int limit, string what, output bit done);
    for (int waited = 0; data_batches.size() == 0 || offset_batches.size() == 0; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("%s: batch incomplete after %0d cycles (%0d data and %0d offsets beats with pl_tlast, %0d bytes and %0d offsets pending), %s",
                       what, limit, data_batches.size(), offset_batches.size(), data_now.size(), offsets_now.size(), port_state()));
        done = 1'b0;
        return;
      end
      @(posedge clk_core);
    end
    done = 1'b1;
  endtask

  task automatic wait_column(int limit, string what, output bit done);
    for (int waited = 0; view_columns.size() <= columns_checked || empty_columns.size() <= columns_checked; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("%s not complete after %0d cycles (%0d views so far, vw_tlast %0s, buffer list %0s), %s", what, limit,
                       view_columns.size() > columns_checked ? view_columns[columns_checked].size() : view_log.size(),
                       view_columns.size() > columns_checked ? "seen" : "not seen",
                       empty_columns.size() > columns_checked ? "seen" : "not seen", port_state()));
        done = 1'b0;
        return;
      end
      @(posedge clk_core);
    end
    done = 1'b1;
  endtask

  task automatic wait_ready(int limit, string what);
    for (int waited = 0; in_tready !== 1'b1; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("%s: in_tready low %0d cycles", what, limit));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // Recovery from a hang. The reset starts where the request and its
  // synchronizer are low so that it can never upset the status crossing.
  task automatic recover(string what);
    for (int waited = 0; waited < 400; waited++) begin
      @(posedge clk_core);
      #0.1;
      if (dut.u_config_fetch.fetch_request === 1'b0 && dut.u_ring_node.u_request_sync.first_stage === 1'b0 &&
          dut.u_ring_node.u_request_sync.second_stage === 1'b0)
        break;
    end
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    #0.41 rst_core_n = 1'b1;
    vw_percent = 100;
    vw_tready = 1'b1;
    pl_percent = 100;
    wait_ready(300, {what, " recovery"});
    $display("%s: core reset to recover", what);
  endtask

  // CHECKS

  // Views against the strings sent, payload against the views, indices against the allocator's promise
  function automatic void check_column(string what, int column, lengths_t lengths, int limit, int unsigned base = 0);
    views_t views;
    words_t empty;
    int unsigned named[int unsigned];
    bit seen[int unsigned];
    longint long_bytes;
    longint payload_total;
    int buffers;
    int given;
    int errors_before;
    longint p;
    errors_before = error_count;
    p = columns_checked;
    views = view_columns[p];
    empty = empty_columns[p];
    columns_checked++;

    if (views.size() != lengths.size()) fail($sformatf("%s: %0d views for %0d strings", what, views.size(), lengths.size()));
    long_bytes = 0;
    foreach (views[k]) begin
      logic [127:0] view;
      longint key;
      int unsigned offset;
      if (k >= lengths.size()) break;
      view = views[k];
      if (view[31:0] != lengths[k]) begin
        fail($sformatf("%s: view %0d has length %0d, string has %0d", what, k, view[31:0], lengths[k]));
        continue;
      end
      if (lengths[k] > limit) begin
        if (view[127:32] !== '0) fail($sformatf("%s: rejected view %0d (length %0d) is %h", what, k, lengths[k], view));
        continue;
      end
      if (lengths[k] <= 12) begin
        for (int i = 0; i < 12; i++)
          if (view[32 + 8 * i +: 8] !== (i < lengths[k] ? string_byte(column, k, i) : 8'h00)) begin
            fail($sformatf("%s: short view %0d byte %0d is %h", what, k, i, view[32 + 8 * i +: 8]));
            break;
          end
        continue;
      end
      if (view[127:32] === '0) begin
        fail($sformatf("%s: view %0d (length %0d) is rejected, limit %0d", what, k, lengths[k], limit));
        continue;
      end
      for (int i = 0; i < 4; i++)
        if (view[32 + 8 * i +: 8] !== string_byte(column, k, i)) fail($sformatf("%s: view %0d prefix byte %0d is %h", what, k, i, view[32 + 8 * i +: 8]));
      key = {32'(p), view[95:64]};
      offset = view[127:96];
      long_bytes += lengths[k];
      if (!named.exists(view[95:64])) named[view[95:64]] = 0;
      named[view[95:64]] += lengths[k];
      if (!buffer_store.exists(key)) begin
        fail($sformatf("%s: view %0d names buffer %h, never seen on pl_", what, k, view[95:64]));
        continue;
      end
      if (longint'(offset) + lengths[k] > buffer_store[key].size()) begin
        fail($sformatf("%s: view %0d at offset %0d length %0d overruns buffer %h of %0d bytes", what, k, offset, lengths[k],
                       view[95:64], buffer_store[key].size()));
        continue;
      end
      for (int i = 0; i < lengths[k]; i++)
        if (buffer_store[key][offset + i] !== string_byte(column, k, i)) begin
          fail($sformatf("%s: buffer %h byte %0d (string %0d byte %0d) is %h", what, view[95:64], offset + i, k, i,
                         buffer_store[key][offset + i]));
          break;
        end
    end

    // bytes and indices of every buffer
    payload_total = 0;
    buffers = 0;
    foreach (buffer_store[key])
      if (key[63:32] == p) begin
        int unsigned index;
        index = key[31:0];
        buffers++;
        payload_total += buffer_store[key].size();
        if (buffer_store[key].size() > 1024) fail($sformatf("%s: buffer %h holds %0d bytes", what, index, buffer_store[key].size()));
        if (!named.exists(index) || named[index] != buffer_store[key].size())
          fail($sformatf("%s: buffer %h carries %0d bytes, its views name %0d", what, index, buffer_store[key].size(),
                         named.exists(index) ? named[index] : 0));
        seen[index] = 1'b1;
      end
    if (payload_total != long_bytes) fail($sformatf("%s: %0d payload bytes for %0d bytes of long strings", what, payload_total, long_bytes));
    given = buffers + empty.size();
    if (empty.size() > 8) fail($sformatf("%s: %0d empty buffers listed", what, empty.size()));
    foreach (empty[i]) begin
      if (seen.exists(empty[i])) fail($sformatf("%s: index %h both used and listed empty", what, empty[i]));
      seen[empty[i]] = 1'b1;
    end
    foreach (seen[index])
      if (32'(index - base) >= given)
        fail($sformatf("%s: index %h outside the %0d given out from base %h", what, index, given, base));
    if (seen.num() != given) fail($sformatf("%s: %0d distinct indices for %0d delivered", what, seen.num(), given));

    $display("%s: %0d strings, %0d buffers, %0d empty, %0d payload bytes, %s", what, lengths.size(), buffers, empty.size(),
             payload_total, error_count == errors_before ? "exact" : "MISMATCH");
  endfunction

  // A gather of views that the block gave for strings of a column
  function automatic void check_batch(string what, int column, int unsigned picks[$], lengths_t lengths, int limit);
    bytes_t data;
    words_t offsets;
    flags_t flags;
    int unsigned running;
    int errors_before;
    errors_before = error_count;
    if (data_batches.size() == 0 || offset_batches.size() == 0) begin
      fail($sformatf("%s: batch never completed on pl_", what));
      return;
    end
    data = data_batches.pop_front();
    offsets = offset_batches.pop_front();
    flags = flag_batches.pop_front();
    if (offsets.size() != picks.size()) fail($sformatf("%s: %0d offsets for %0d views", what, offsets.size(), picks.size()));

    running = 0;
    foreach (picks[v]) begin
      int k;
      bit flagged;
      k = picks[v];
      flagged = lengths[k] > limit;
      if (v >= offsets.size()) break;
      if (flags[v] !== flagged) fail($sformatf("%s: view %0d (string %0d, %0d bytes) flag %b", what, v, k, lengths[k], flags[v]));
      if (!flagged)
        for (int i = 0; i < lengths[k]; i++)
          if (running + i >= data.size() || data[running + i] !== string_byte(column, k, i)) begin
            fail($sformatf("%s: view %0d (string %0d) byte %0d is wrong", what, v, k, i));
            break;
          end
      if (!flagged) running += lengths[k];
      if (offsets[v] !== running) begin
        fail($sformatf("%s: view %0d (string %0d) ends at %0d, expected %0d", what, v, k, offsets[v], running));
        running = offsets[v];
      end
    end
    if (data.size() != running) fail($sformatf("%s: %0d gathered bytes, offsets end at %0d", what, data.size(), running));
    $display("%s: %0d views, %0d bytes, %s", what, picks.size(), data.size(), error_count == errors_before ? "exact" : "MISMATCH");
  endfunction

  function automatic views_t pick_views(int unsigned picks[$]);
    views_t views;
    foreach (picks[v]) views.push_back(view_columns[columns_checked - 1][picks[v]]);
    return views;
  endfunction

  // COLUMN START AFTER A GATHER BATCH

  // Column A, a gather batch of its views, then column B after a gap
  task automatic gather_then_start(string what, lengths_t lengths_a, int unsigned picks[$], int gap, int percent, output bit done);
    lengths_t lengths_b;
    in_beat_t beats[$];
    int batch_bytes;
    int column_a;
    int column_b;

    pl_percent = percent;
    lengths_b = '{1024};
    column_a = ++column_number;
    build_column(column_a, lengths_a, beats);
    send(beats);
    wait_column(2000, {what, " column A"}, done);
    if (!done) return;
    check_column({what, " column A"}, column_a, lengths_a, 1024);

    beats.delete();
    build_gather(pick_views(picks), beats);
    send(beats);
    column_b = ++column_number;
    beats.delete();
    build_column(column_b, lengths_b, beats);
    send(beats, gap);

    batch_bytes = 0;
    foreach (picks[v]) batch_bytes += lengths_a[picks[v]];
    wait_batch(3000 + batch_bytes * 5 / percent, {what, " batch"}, done);
    if (!done) return;
    check_batch({what, " batch"}, column_a, picks, lengths_a, 1024);
    wait_column(3000, {what, " column B"}, done);
    if (!done) return;
    check_column({what, " column B"}, column_b, lengths_b, 1024);
    pl_percent = 100;
  endtask

  task automatic case_column_start_after_gather();
    lengths_t reported;
    lengths_t heavy;
    int unsigned long_last[$];
    string failed;
    bit done;

    reported = '{12, 13, 11, 14};
    // 1,000-byte views ahead use up the gather credits, so the last views
    // enter the look-up late and the window for B's start is wide
    heavy = '{12, 13, 11, 14, 1000, 1000, 1000, 1000};
    repeat (6) long_last = {long_last, 4, 5, 6, 7};
    long_last = {long_last, 0, 2, 3, 1};  // ends on view 1, 13 bytes

    // the reported input: views 0 and 1, then 2 and 3, B in the next cycle
    gather_then_start("reported input", reported, '{0, 1, 2, 3}, 0, 100, done);
    if (!done) recover("reported input");

    failed = "";
    for (int gap = 0; gap <= 5; gap++) begin
      gather_then_start($sformatf("long last view, gap %0d", gap), heavy, long_last, gap, 100, done);
      if (!done) begin
        failed = {failed, $sformatf(" %0d", gap)};
        recover("long last view");
      end
    end
    if (failed != "") $display("long last view: hung at gaps%s", failed);

    // pl_tready high in 30% of cycles
    failed = "";
    for (int gap = 0; gap <= 110; gap += 10) begin
      gather_then_start($sformatf("pl_tready 30%%, gap %0d", gap), heavy, long_last, gap, 30, done);
      if (!done) begin
        failed = {failed, $sformatf(" %0d", gap)};
        recover("pl_tready 30%");
      end
    end
    if (failed != "") $display("pl_tready 30%%: hung at gaps%s", failed);
  endtask

  // GATHER WITH ENABLE LOW

  // One timed batch of one-view beats, with idle cycles between them
  task automatic timed_batch(string what, int column, lengths_t lengths, int between, output int count, output int span,
                            output bit done);
    int unsigned picks[$];
    in_beat_t beats[$];

    for (int v = 0; v < 12; v++) picks.push_back((v * 23 + 4) % lengths.size());
    build_gather(pick_views(picks), beats, 1);
    count = beats.size();
    batch_spans.delete();
    batch_sizes.delete();
    send(beats, 0, between);
    wait_batch(3000, what, done);
    if (!done) begin
      recover(what);
      return;
    end
    check_batch(what, column, picks, lengths, 1024);
    span = batch_spans.size() > 0 ? batch_spans[0] : 0;
    if (batch_sizes.size() != 1 || batch_sizes[0] != beats.size())
      fail($sformatf("%s: %0d batches timed for one of %0d beats", what, batch_sizes.size(), beats.size()));
  endtask

  // With ENABLE 0 between columns, in_tready rises in the cycle after a
  // batch's first beat is offered and then holds for the rest of the batch,
  // so the same batch may take only one cycle more than with ENABLE 1. The
  // look-up's own room check paces back-to-back beats (two in three cycles
  // for one-view beats), so the bound of B + 1 cycles besides the idle ones
  // is checked only on a batch with idle cycles between its beats.
  task automatic gather_rate(string what, int column, lengths_t lengths, int between, output bit done);
    int count;
    int idle;
    int span_enabled;
    int span_held;

    ring_write(1, 32'h1);
    cycles(FETCH_WAIT);
    timed_batch({what, ", ENABLE 1"}, column, lengths, between, count, span_enabled, done);
    ring_write(1, 32'h0);
    cycles(FETCH_WAIT);
    if (!done) return;
    timed_batch({what, ", ENABLE 0"}, column, lengths, between, count, span_held, done);
    if (!done) return;

    idle = between * (count - 1);
    $display("%s: %0d beats taken in %0d cycles from the first offered with ENABLE 0, %0d with ENABLE 1, %0d of them idle",
             what, count, span_held, span_enabled, idle);
    if (span_held > span_enabled + 1)
      fail($sformatf("%s: %0d cycles with ENABLE 0 against %0d with ENABLE 1, at most one more allowed", what, span_held,
                     span_enabled));
    if (between > 0 && span_held - idle > count + 1)
      fail($sformatf("%s: %0d beats took %0d cycles besides %0d idle, at most %0d allowed", what, count, span_held - idle, idle,
                     count + 1));
  endtask

  task automatic case_gather_with_enable_low();
    lengths_t lengths;
    lengths_t lengths_next;
    in_beat_t beats[$];
    int unsigned picks[$];
    int column;
    int column_next;
    int starts_before;
    bit done;

    for (int k = 0; k < 60; k++) lengths.push_back(k % 3 == 0 ? 13 + (k * 37) % 300 : k % 13);
    column = ++column_number;
    build_column(column, lengths, beats);
    send(beats);
    wait_column(3000, "60-string column", done);
    if (!done) begin
      recover("60-string column");
      return;
    end
    check_column("60-string column", column, lengths, 1024);

    ring_write(1, 32'h0);
    cycles(200);
    picks = '{0, 5, 3, 59, 12, 7};
    beats.delete();
    build_gather(pick_views(picks), beats);
    send(beats);
    wait_batch(3000, "gather with ENABLE 0", done);
    if (done) begin
      check_batch("gather with ENABLE 0", column, picks, lengths, 1024);
    end else begin
      // see whether ENABLE alone held it
      ring_write(1, 32'h1);
      wait_batch(3000, "gather after ENABLE is written 1", done);
      if (!done) begin
        recover("gather with ENABLE 0");
        ring_write(1, 32'h1);
        return;
      end
      $display("gather with ENABLE 0: taken only once ENABLE was written 1");
      check_batch("gather after ENABLE is written 1", column, picks, lengths, 1024);
      ring_write(1, 32'h0);
      cycles(FETCH_WAIT);
    end

    gather_rate("back-to-back gather", column, lengths, 0, done);
    if (done) gather_rate("spaced gather", column, lengths, 2, done);
    if (!done) begin
      ring_write(1, 32'h1);
      return;
    end

    // the next column waits for ENABLE
    lengths_next = '{20, 5, 300, 0, 7, 64};
    column_next = ++column_number;
    beats.delete();
    build_column(column_next, lengths_next, beats);
    starts_before = starts_taken;
    send(beats);
    cycles(400);
    if (starts_taken != starts_before) fail("column start taken while ENABLE was 0");
    ring_write(1, 32'h1);
    for (int waited = 0; starts_taken == starts_before; waited++) begin
      if (waited >= FETCH_WAIT + 100) begin
        fail($sformatf("column start not taken %0d cycles after ENABLE was written 1, %s", waited, port_state()));
        break;
      end
      @(posedge clk_core);
    end
    wait_column(3000, "column after ENABLE", done);
    if (!done) begin
      recover("column after ENABLE");
      return;
    end
    check_column("column after ENABLE", column_next, lengths_next, 1024);
  endtask

  // EMPTY LENGTHS AHEAD OF A LONG STRING

  task automatic case_empty_lengths_ahead();
    lengths_t lengths;
    int plan_bytes[$];
    int plan_fields[$];
    in_beat_t beats[$];
    int column;
    bit done;

    // string 0 of 200 bytes, 15 empty lengths while its bytes come one a beat
    lengths.push_back(200);
    plan_bytes.push_back(1);
    plan_fields.push_back(1);
    for (int b = 1; b <= 10; b++) begin
      plan_bytes.push_back(1);
      plan_fields.push_back(b < 4 ? 4 : b == 4 ? 3 : 0);
    end
    repeat (Q - 1) lengths.push_back(0);

    // the rest of string 0, then the other 22 empty strings and a short one
    for (int rest = 189; rest > 0; rest -= 32) begin
      plan_bytes.push_back(rest > 32 ? 32 : rest);
      plan_fields.push_back(rest > 32 ? 0 : 4);
    end
    repeat (4) begin
      plan_bytes.push_back(0);
      plan_fields.push_back(4);
    end
    repeat (22) lengths.push_back(0);
    lengths.push_back(10);
    plan_bytes.push_back(10);
    plan_fields.push_back(3);

    column = ++column_number;
    build_planned(column, lengths, plan_bytes, plan_fields, beats);
    send(beats);
    wait_column(3000, "15 empty lengths ahead", done);
    if (!done) begin
      recover("15 empty lengths ahead");
      return;
    end
    check_column("15 empty lengths ahead", column, lengths, 1024);
  endtask

  task automatic case_empty_lengths_repeat();
    lengths_t lengths;
    lengths_t longs;
    int plan_bytes[$];
    int plan_fields[$];
    in_beat_t beats[$];
    int column;
    bit done;

    longs = '{200, 13, 1024, 77, 500, 31, 999, 64, 300, 14, 700, 128, 45, 1000};
    foreach (longs[j]) begin
      lengths.push_back(longs[j]);
      plan_bytes.push_back(1);
      plan_fields.push_back(1);
      for (int b = 0; b < 4; b++) begin
        plan_bytes.push_back(1);
        plan_fields.push_back(b < 3 ? 4 : 3);
      end
      repeat (Q - 1) lengths.push_back(0);
      for (int rest = longs[j] - 5; rest > 0; rest -= 32) begin
        plan_bytes.push_back(rest > 32 ? 32 : rest);
        plan_fields.push_back(0);
      end
    end
    lengths.push_back(10);
    plan_bytes.push_back(10);
    plan_fields.push_back(1);

    // once at full rate and once with pl_ stalling
    for (int pass = 0; pass < 2; pass++) begin
      string what;
      what = pass == 0 ? "repeated bound" : "repeated bound, pl_tready 40%";
      pl_percent = pass == 0 ? 100 : 40;
      column = ++column_number;
      beats.delete();
      build_planned(column, lengths, plan_bytes, plan_fields, beats);
      send(beats);
      wait_column(8000, what, done);
      pl_percent = 100;
      if (!done) begin
        recover(what);
        return;
      end
      check_column(what, column, lengths, 1024);
    end
  endtask

  // REJECTED COUNT AGAINST THE COLUMN LIMIT

  task automatic rejected_pair(int limit_a, int limit_b, int expected_rise);
    string what;
    lengths_t lengths_a;
    lengths_t lengths_b;
    in_beat_t beats[$];
    logic [31:0] status_before;
    logic [31:0] status_after;
    int column_a;
    int column_b;
    int starts_before;
    bit done;

    what = $sformatf("limits %0d then %0d", limit_a, limit_b);
    lengths_a = '{0, 3, 12, 7, 1, 9, 5, 11, 446, 112, 1026, 674};
    lengths_b = '{5, 7};
    ring_write(2, limit_a);
    cycles(FETCH_WAIT);
    ring_read(4, status_before);

    column_a = ++column_number;
    build_column(column_a, lengths_a, beats);
    send(beats);
    for (int waited = 0; view_log.size() < 8; waited++) begin
      if (waited >= 2000) begin
        fail($sformatf("%s: %0d of A's first 8 views after 2000 cycles, %s", what, view_log.size(), port_state()));
        recover(what);
        return;
      end
      @(posedge clk_core);
    end
    vw_tready <= 1'b0;

    ring_write(2, limit_b);
    cycles(FETCH_WAIT);
    column_b = ++column_number;
    beats.delete();
    build_column(column_b, lengths_b, beats);
    starts_before = starts_taken;
    send(beats);
    for (int waited = 0; starts_taken == starts_before; waited++) begin
      if (waited >= 2000) begin
        fail($sformatf("%s: B's start beat not taken with vw_tready low, %s", what, port_state()));
        break;
      end
      @(posedge clk_core);
    end
    cycles(10);
    vw_tready <= 1'b1;

    wait_column(2000, {what, " column A"}, done);
    if (done) begin
      check_column({what, " column A"}, column_a, lengths_a, limit_a);
      wait_column(2000, {what, " column B"}, done);
    end
    if (!done) begin
      recover(what);
      return;
    end
    check_column({what, " column B"}, column_b, lengths_b, limit_b);

    cycles(FETCH_WAIT);
    ring_read(4, status_after);
    $display("%s: STATUS %h then %h", what, status_before, status_after);
    if (16'(status_after[31:16] - status_before[31:16]) != expected_rise)
      fail($sformatf("%s: strings rejected rose by %0d, expected %0d", what, 16'(status_after[31:16] - status_before[31:16]), expected_rise));
    if (16'(status_after[15:0] - status_before[15:0]) != 2)
      fail($sformatf("%s: columns completed rose by %0d, expected 2", what, 16'(status_after[15:0] - status_before[15:0])));
  endtask

  task automatic case_rejected_count_limit();
    rejected_pair(46, 1024, 4);
    rejected_pair(1024, 46, 1);
    ring_write(2, 32'h400);
    cycles(FETCH_WAIT);
  endtask

  // STATUS HELD THROUGH A CORE RESET

  task automatic wait_request(bit level);
    for (int waited = 0; waited < 200; waited++) begin
      @(posedge clk_core);
      #0.1;
      if (dut.u_config_fetch.fetch_request === level) return;
    end
    fail($sformatf("fetch request not %b for 200 cycles", level));
  endtask

  task automatic case_status_hold_on_reset();
    lengths_t lengths;
    int unsigned picks[$];
    in_beat_t beats[$];
    logic [31:0] snapshot[3];
    logic [31:0] value;
    longint faults_before;
    int request_high;
    int sync_high;
    int quiet;
    int column;
    bit with_bist;
    bit done;

    lengths = '{5, 30, 14, 0, 40, 9};  // 30 and 40 over the limit of 20
    picks = '{0, 2, 4, 5};
    faults_before = crossing_faults;
    request_high = 0;
    sync_high = 0;
    quiet = 0;
    ring_write(2, 20);
    cycles(FETCH_WAIT);

    for (int delay = 0; delay < 48; delay++) begin
      // nonzero counts: a column, two rejected strings, a gather with one flagged view
      column = ++column_number;
      beats.delete();
      build_column(column, lengths, beats);
      send(beats);
      wait_column(2000, "status column", done);
      if (!done) begin
        recover("status column");
        continue;
      end
      check_column("status column", column, lengths, 20);
      beats.delete();
      build_gather(pick_views(picks), beats);
      send(beats);
      wait_batch(2000, "status batch", done);
      if (!done) begin
        recover("status batch");
        continue;
      end
      check_batch("status batch", column, picks, lengths, 20);

      // memory BIST now and then, so MBIST_STATUS is nonzero too
      with_bist = delay % 8 == 3;
      if (with_bist) begin
        mbist_en = 1'b1;
        ring_write(1, 32'h3);
        for (int waited = 0; mbist_done !== 1'b1 && waited < 5000; waited++) @(posedge clk_core);
        if (mbist_done !== 1'b1) fail("mbist_done not set 5000 cycles after MBIST_START");
      end
      cycles(FETCH_WAIT);
      ring_read(4, snapshot[0]);
      ring_read(5, snapshot[1]);
      ring_read(6, snapshot[2]);
      if (snapshot[0] == 0 || snapshot[1] == 0 || (with_bist && snapshot[2] == 0))
        fail($sformatf("status words before the reset are %h %h %h, so the reset clears nothing", snapshot[0], snapshot[1], snapshot[2]));

      // reset a number of core cycles after the request rises
      wait_request(1'b1);
      wait_request(1'b0);
      wait_request(1'b1);
      repeat (delay) @(posedge clk_core);
      #0.37;
      if (dut.u_config_fetch.fetch_request === 1'b1)
        request_high++;
      else if (dut.u_ring_node.u_request_sync.first_stage !== 1'b0 || dut.u_ring_node.u_request_sync.second_stage !== 1'b0)
        sync_high++;
      else
        quiet++;
      rst_core_n = 1'b0;
      repeat (3) @(posedge clk_core);
      #0.41 rst_core_n = 1'b1;

      // every register reads the snapshot or 0
      for (int r = 0; r < 3; r++) begin
        ring_read(4 + r, value);
        if (value !== snapshot[r] && value !== 32'h0)
          fail($sformatf("register 0x%02h reads %h after a core reset %0d cycles into the request, snapshot %h", 4 + r, value, delay,
                         snapshot[r]));
      end

      if (with_bist) begin
        ring_write(1, 32'h1);
        mbist_en = 1'b0;
        cycles(20);
        recover("after memory BIST");
      end
      wait_ready(300, "status reset");
    end

    $display("status resets: %0d with the request high, %0d with only the synchronizer high, %0d quiet, %0d faults",
             request_high, sync_high, quiet, crossing_faults - faults_before);
    if (request_high == 0 || quiet == 0) fail("the reset sweep missed a phase of the handshake");
    ring_write(2, 32'h400);
    cycles(FETCH_WAIT);
  endtask

  // CONFIGURATION WRITTEN AFTER A COLUMN START

  localparam logic [31:0] LATE_BASE = 32'h0012_3400;

  task automatic wait_start(int limit, string what, int starts_before, output bit done);
    for (int waited = 0; starts_taken == starts_before; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("%s: start beat not taken after %0d cycles, %s", what, limit, port_state()));
        done = 1'b0;
        return;
      end
      @(posedge clk_core);
    end
    done = 1'b1;
  endtask

  // A start beat offered while ENABLE is 0 waits, and is taken once ENABLE 1 is fetched
  task automatic held_start(int held, string what, int starts_before, output bit done);
    for (int waited = 0; waited < held; waited++) begin
      if (starts_taken != starts_before) begin
        fail($sformatf("%s: start beat taken %0d cycles after it was offered with ENABLE 0", what, waited));
        break;
      end
      @(posedge clk_core);
    end
    ring_write(1, 32'h1);
    wait_start(FETCH_WAIT + 100, {what, " after ENABLE is written 1"}, starts_before, done);
  endtask

  task automatic restore_config();
    pl_percent = 100;
    ring_write(1, 32'h1);
    ring_write(2, 32'h400);
    ring_write(3, 32'h0);
    cycles(FETCH_WAIT);
  endtask

  // Column A, a batch of its eight views, column B's start beat in the next
  // cycle and ring writes once that beat is taken. With pl_ held the batch
  // stays in the gather path until pl_tready rises 200 ns after the first
  // write. Without the hold, A's views are repeated so the batch is still
  // being read when the writes are fetched.
  task automatic late_config(string what, bit enable_write, bit stalled);
    lengths_t lengths_a;
    lengths_t lengths_b;
    lengths_t lengths_c;
    int unsigned picks[$];
    in_beat_t beats[$];
    int column_a;
    int column_b;
    int column_c;
    int starts_before;
    realtime first_write;
    bit done;

    lengths_a = '{20, 5, 300, 13, 64, 0, 12, 40};
    lengths_b = '{100, 200, 5, 640};
    lengths_c = '{100, 46, 47, 5, 13, 0, 640, 30, 12, 200};
    ring_write(2, 32'h400);
    ring_write(3, LATE_BASE);
    ring_write(1, 32'h1);
    cycles(FETCH_WAIT);

    column_a = ++column_number;
    build_column(column_a, lengths_a, beats);
    send(beats);
    wait_column(3000, {what, " column A"}, done);
    if (!done) begin
      recover({what, " column A"});
      restore_config();
      return;
    end
    check_column({what, " column A"}, column_a, lengths_a, 1024, LATE_BASE);

    // A's batch, then B's start beat
    picks = '{0, 1, 2, 3, 4, 5, 6, 7};
    if (!stalled) repeat (4) picks = {picks, 2, 4, 7, 0};
    if (stalled) pl_percent = 0;
    beats.delete();
    build_gather(pick_views(picks), beats);
    send(beats);
    column_b = ++column_number;
    beats.delete();
    build_column(column_b, lengths_b, beats);
    starts_before = starts_taken;
    send(beats);
    wait_start(2000, {what, " column B"}, starts_before, done);
    if (!done) begin
      recover({what, " column B"});
      restore_config();
      return;
    end
    if (batch_offered) fail($sformatf("%s: B's start beat taken before the batch's last beat", what));

    // writes after B's start beat
    if (enable_write) begin
      ring_write(1, 32'h0);
      first_write = $realtime;
    end else begin
      ring_write(2, 46);
      first_write = $realtime;
      ring_write(3, LATE_BASE + 32'h8000_0000);
    end
    if (stalled) begin
      if ($realtime < first_write + 200.0) #(first_write + 200.0 - $realtime);
      @(posedge clk_core);
      pl_percent = 100;
    end

    wait_batch(3000, {what, " batch of A"}, done);
    if (done) check_batch({what, " batch of A"}, column_a, picks, lengths_a, 1024);
    wait_column(3000, {what, " column B"}, done);
    if (!done && enable_write) begin
      ring_write(1, 32'h1);
      wait_column(3000, {what, " column B after ENABLE is written 1"}, done);
      if (done) $display("%s: column B started only once ENABLE was written 1", what);
      ring_write(1, 32'h0);
    end
    if (!done) begin
      recover({what, " column B"});
      restore_config();
      return;
    end
    check_column({what, " column B"}, column_b, lengths_b, 1024, LATE_BASE);

    // C takes the writes, or waits for ENABLE
    cycles(FETCH_WAIT);
    column_c = ++column_number;
    beats.delete();
    build_column(column_c, lengths_c, beats);
    starts_before = starts_taken;
    send(beats);
    if (enable_write) begin
      held_start(2000, {what, " column C"}, starts_before, done);
    end else begin
      wait_start(2000, {what, " column C"}, starts_before, done);
    end
    if (done) wait_column(3000, {what, " column C"}, done);
    if (!done) begin
      recover({what, " column C"});
      restore_config();
      return;
    end
    if (enable_write)
      check_column({what, " column C"}, column_c, lengths_c, 1024, LATE_BASE);
    else
      check_column({what, " column C"}, column_c, lengths_c, 46, LATE_BASE + 32'h8000_0000);
    restore_config();
  endtask

  task automatic case_config_after_start();
    late_config("limit and base after B's start", 1'b0, 1'b1);
  endtask

  task automatic case_enable_after_start();
    late_config("ENABLE 0 after B's start", 1'b1, 1'b1);
  endtask

  task automatic case_config_after_start_pl_high();
    late_config("limit and base after B's start, pl_tready high", 1'b0, 1'b0);
  endtask

  task automatic case_enable_after_start_pl_high();
    late_config("ENABLE 0 after B's start, pl_tready high", 1'b1, 1'b0);
  endtask

  // RANDOM CONFIGURATION WRITES

  // Register values as last written on the ring
  logic [15:0] written_max_length = 16'h400;
  logic [31:0] written_base = '0;
  bit          written_enable = 1'b1;
  longint      written_cycle = 0;

  function automatic int limit_of(logic [15:0] max_length);
    return max_length > 1024 ? 1024 : max_length < 12 ? 12 : int'(max_length);
  endfunction

  task automatic random_write();
    int unsigned pick;
    pick = random_next() % 8;
    if (pick < 2) begin
      written_enable = 1'b0;
      ring_write(1, 32'h0);
    end else if (pick < 5) begin
      case (random_next() % 6)
        0: written_max_length = 46;
        1: written_max_length = 16'h400;
        2: written_max_length = random_next() % 12;
        3: written_max_length = 1025 + random_next() % 3000;
        default: written_max_length = 12 + random_next() % 1013;
      endcase
      ring_write(2, written_max_length);
    end else begin
      case (random_next() % 3)
        0: written_base = 32'hffff_fff0 + random_next() % 16;
        1: written_base = written_base + 32'h8000_0000;
        default: written_base = random_next();
      endcase
      ring_write(3, written_base);
    end
    written_cycle = cycle;
  endtask

  function automatic int unsigned random_length();
    case (random_next() % 8)
      0: return 0;
      1, 2: return 1 + random_next() % 12;
      3, 4, 5: return 13 + random_next() % 188;
      6: return 200 + random_next() % 825;
      default: return random_next() % 1025;
    endcase
  endfunction

  // Each column is checked against the registers as written before its
  // start beat was offered. The next start beat is offered at least
  // FETCH_WAIT cycles after the last write, and no write but the ENABLE 1
  // that releases a held start beat comes before that beat is taken, so
  // none falls in the 100 ns before a start.
  task automatic case_config_random();
    localparam int COLUMNS = 20;
    int percents[4] = '{100, 60, 30, 15};
    lengths_t lengths;
    lengths_t lengths_before;
    int unsigned picks[$];
    int unsigned longs[$];
    in_beat_t beats[$];
    int column;
    int column_before;
    int limit;
    int limit_before;
    int unsigned base;
    int starts_before;
    int bytes;
    bit batch;
    bit held;
    bit done;

    random_state = 64'h3c6e_f372_fe94_f82b;
    written_max_length = 16'h400;
    written_base = '0;
    written_enable = 1'b1;
    restore_config();

    for (int c = 0; c < COLUMNS; c++) begin
      string what;
      what = $sformatf("random column %0d", c);

      // writes between columns
      repeat (random_next() % 3) random_write();
      if (cycle < written_cycle + FETCH_WAIT) cycles(written_cycle + FETCH_WAIT - cycle + random_next() % 40);
      held = !written_enable;
      limit = limit_of(written_max_length);
      base = written_base;

      lengths.delete();
      repeat (1 + random_next() % 24) lengths.push_back(random_length());
      bytes = 0;
      foreach (lengths[k]) bytes += lengths[k];

      // a batch of the ended column ahead of the start beat, mostly long views to keep it in the gather path
      batch = c > 0 && lengths_before.size() > 0 && random_next() % 4 != 0;
      longs.delete();
      foreach (lengths_before[k]) if (lengths_before[k] > 12 && lengths_before[k] <= limit_before) longs.push_back(k);
      picks.delete();
      if (batch)
        repeat (1 + random_next() % 16)
          picks.push_back(longs.size() > 0 && random_next() % 3 != 0 ? longs[random_next() % longs.size()]
                                                                     : random_next() % lengths_before.size());
      pl_percent = percents[random_next() % 4];
      beats.delete();
      if (batch) begin
        build_gather(pick_views(picks), beats);
        send(beats, random_next() % 3, random_next() % 2);
      end
      column = ++column_number;
      beats.delete();
      build_column(column, lengths, beats);
      starts_before = starts_taken;
      send(beats, random_next() % 3 == 0 ? random_next() % 6 : 0);
      if (held) begin
        held_start(300, what, starts_before, done);
        written_enable = 1'b1;
      end else begin
        wait_start(4000, what, starts_before, done);
      end

      // writes inside the column
      if (done) begin
        cycles(random_next() % 2 == 0 ? 0 : random_next() % 200);
        repeat (random_next() % 4) random_write();
      end

      if (done && batch) begin
        wait_batch(4000, {what, " batch"}, done);
        if (done) check_batch({what, " batch"}, column_before, picks, lengths_before, limit_before);
      end
      if (done) begin
        wait_column(4000 + bytes * 5 / pl_percent, what, done);
        if (!done && !written_enable) begin
          ring_write(1, 32'h1);
          written_enable = 1'b1;
          wait_column(3000, {what, " after ENABLE is written 1"}, done);
          if (done) $display("%s: started only once ENABLE was written 1", what);
        end
      end
      if (!done) begin
        recover(what);
        written_max_length = 16'h400;
        written_base = '0;
        written_enable = 1'b1;
        restore_config();
        lengths_before.delete();
        continue;
      end
      check_column(what, column, lengths, limit, base);
      $display("%s: limit %0d, base %h, pl_tready %0d%%, %0d views gathered ahead%s", what, limit, base, pl_percent,
               picks.size(), held ? ", start held by ENABLE 0" : "");
      lengths_before = lengths;
      column_before = column;
      limit_before = limit;
      cycles(random_next() % 20);
    end
    restore_config();
  endtask

  // ENABLE CLEARED WHILE A COLUMN RUNS

  // Column A with ENABLE 0 written 20 cycles after its start, and column B's
  // start beat offered from the cycle after A's last beat. B's start beat
  // must stay untaken through A's finish and for 2000 cycles after it, and
  // is taken once ENABLE 1 is written and fetched.
  task automatic enable_low_at_finish(string what, lengths_t lengths_a, int percent);
    lengths_t lengths_b;
    in_beat_t beats_a[$];
    in_beat_t beats_b[$];
    int column_a;
    int column_b;
    int starts_before;
    int ends_before;
    longint written;
    longint finished;
    bit taken;
    bit done;

    restore_config();
    repeat (13) lengths_b.push_back(random_next() % 1025);
    column_a = ++column_number;
    build_column(column_a, lengths_a, beats_a);
    column_b = ++column_number;
    build_column(column_b, lengths_b, beats_b);

    pl_percent = percent;
    vw_percent = percent;
    starts_before = starts_taken;
    ends_before = ends_taken;
    send(beats_a);
    send(beats_b);
    wait_start(2000, {what, " column A"}, starts_before, done);
    if (!done) begin
      recover({what, " column A"});
      restore_config();
      return;
    end
    cycles(20);
    ring_write(1, 32'h0);
    written = cycle;

    // A's last beat, long after the write has been fetched
    for (int waited = 0; ends_taken == ends_before; waited++) begin
      if (waited >= 60000) begin
        fail($sformatf("%s: A's last beat not taken, %s", what, port_state()));
        recover({what, " column A"});
        restore_config();
        return;
      end
      @(posedge clk_core);
    end
    if (end_cycle < written + FETCH_WAIT + 200)
      fail($sformatf("bench error, %s: A's last beat at cycle %0d, only %0d cycles after the ENABLE 0 write came back", what,
                     end_cycle, end_cycle - written));

    // B held while A finishes and for 2000 cycles after
    finished = 0;
    taken = 1'b0;
    for (int waited = 0; finished == 0 || cycle < finished + 2000; waited++) begin
      if (finished == 0 && view_columns.size() > columns_checked && empty_columns.size() > columns_checked)
        finished = last_row_cycle > list_cycle ? last_row_cycle : list_cycle;
      if (starts_taken != starts_before + 1) begin
        taken = 1'b1;
        if (finished == 0 && empty_columns.size() > columns_checked && last_row_cycle > end_cycle)
          finished = last_row_cycle > list_cycle ? last_row_cycle : list_cycle;
        fail($sformatf("%s: B's start beat taken at cycle %0d with ENABLE 0, %0d cycles after A's last beat (cycle %0d), %s; ENABLE 0 written by cycle %0d",
                       what, start_cycle, start_cycle - end_cycle, end_cycle,
                       finished == 0 ? "before A's last row and buffer list were seen" :
                       $sformatf("%0d cycles after A's last row and buffer list (cycle %0d)", start_cycle - finished, finished),
                       written));
        break;
      end
      if (waited >= 60000) begin
        fail($sformatf("%s: A not complete, %s", what, port_state()));
        recover({what, " column A"});
        restore_config();
        return;
      end
      @(posedge clk_core);
    end

    if (!taken) begin
      written = cycle;
      ring_write(1, 32'h1);
      wait_start(FETCH_WAIT + 100, {what, " column B after ENABLE is written 1"}, starts_before + 1, done);
      if (done) $display("%s: B held %0d cycles after A finished, taken %0d cycles after the ENABLE 1 write began", what,
                         start_cycle - finished, start_cycle - written);
    end
    wait_column(3000, {what, " column A"}, done);
    if (done) begin
      check_column({what, " column A"}, column_a, lengths_a, 1024);
      wait_column(3000 + 3000 * 100 / percent, {what, " column B"}, done);
    end
    if (!done) begin
      recover(what);
      restore_config();
      return;
    end
    check_column({what, " column B"}, column_b, lengths_b, 1024);
    pl_percent = 100;
    vw_percent = 100;
    vw_tready <= 1'b1;
    restore_config();
  endtask

  task automatic case_enable_low_at_finish();
    lengths_t lengths;

    random_state = 64'hbb67_ae85_84ca_a73b;
    repeat (64) lengths.push_back(random_next() % 1025);
    enable_low_at_finish("random lengths", lengths, 100);

    lengths.delete();
    repeat (64) lengths.push_back(600 + random_next() % 425);
    enable_low_at_finish("long strings", lengths, 100);

    lengths.delete();
    repeat (2400) lengths.push_back(random_next() % 20 == 0 ? 13 + random_next() % 188 : random_next() % 13);
    enable_low_at_finish("mostly short strings", lengths, 100);

    lengths.delete();
    repeat (64) lengths.push_back(random_next() % 1025);
    enable_low_at_finish("random lengths, vw_tready and pl_tready 70%", lengths, 70);
  endtask

  // FETCH OF ENABLE AS READY RISES

  // The pins cannot show the cycle in which a fetch lands, so this case reads
  // the fetched ENABLE inside the block (u_config_fetch.config_enable). The
  // probe only checks and measures the sweep, and never steers the stimulus.
  lengths_t edge_lengths_a = '{300, 5, 64, 1000, 13, 0, 250, 12, 800, 40};
  lengths_t edge_lengths_b = '{40, 3, 700, 0};

  // Column A sent after an idle gap, and B's start beat held behind A's
  // finish. The ENABLE 0 write is launched at a fixed cycle, so each cycle
  // of gap moves A's finish one cycle against the fetch. A negative write
  // cycle leaves ENABLE at 1.
  task automatic fetch_at_finish(int gap, int write_at, output longint started, output longint finished, output bit done);
    string what;
    in_beat_t beats[$];
    int column_a;
    int column_b;
    int starts_before;
    longint written;

    what = $sformatf("A after %0d idle cycles", gap);
    column_a = ++column_number;
    build_column(column_a, edge_lengths_a, beats);
    starts_before = starts_taken;
    send(beats, gap);
    column_b = ++column_number;
    beats.delete();
    build_column(column_b, edge_lengths_b, beats);
    send(beats);
    written = cycle;
    if (write_at >= 0)
      fork
        begin
          cycles(write_at);
          ring_write(1, 32'h0);
        end
      join_none
    wait_start(2000, {what, ", column A"}, starts_before, done);
    started = start_cycle;
    wait fork;
    if (!done) return;
    if (write_at >= 0) written = cycle;
    wait_column(3000, {what, ", column A"}, done);
    if (!done) return;
    finished = last_row_cycle > list_cycle ? last_row_cycle : list_cycle;
    check_column({what, ", column A"}, column_a, edge_lengths_a, 1024);

    // B is taken by now, or held by ENABLE 0
    while (cycle < written + FETCH_WAIT || cycle < finished + 20) @(posedge clk_core);
    if (starts_taken == starts_before + 1) begin
      if (write_at < 0) fail($sformatf("%s: B's start beat not taken with ENABLE 1, %s", what, port_state()));
      ring_write(1, 32'h1);
      wait_start(FETCH_WAIT + 100, {what, ", column B after ENABLE is written 1"}, starts_before + 1, done);
      if (!done) return;
    end else begin
      ring_write(1, 32'h1);
    end
    wait_column(3000, {what, ", column B"}, done);
    if (!done) return;
    check_column({what, ", column B"}, column_b, edge_lengths_b, 1024);
    cycles(FETCH_WAIT);
  endtask

  // B's start beat offered into an idle block after a delay, while a fetch
  // that clears ENABLE lands
  task automatic fetch_at_offer(int delay, output bit done);
    string what;
    in_beat_t beats[$];
    int column_b;
    int starts_before;
    longint written;

    what = $sformatf("start beat %0d cycles after the ENABLE 0 write", delay);
    column_b = ++column_number;
    build_column(column_b, edge_lengths_b, beats);
    starts_before = starts_taken;
    send(beats, delay);
    ring_write(1, 32'h0);
    written = cycle;
    while (cycle < written + FETCH_WAIT || input_queue.size() == beats.size() || cycle < start_offer_cycle + 20)
      @(posedge clk_core);
    if (starts_taken == starts_before) begin
      ring_write(1, 32'h1);
      wait_start(FETCH_WAIT + 100, {what, ", after ENABLE is written 1"}, starts_before, done);
      if (!done) return;
    end else begin
      ring_write(1, 32'h1);
    end
    wait_column(3000, what, done);
    if (!done) return;
    check_column(what, column_b, edge_lengths_b, 1024);
    cycles(FETCH_WAIT);
  endtask

  function automatic string offset_table(int hits[int]);
    string text;
    text = "";
    foreach (hits[offset]) text = {text, $sformatf(" %0d:%0d", offset, hits[offset])};
    return text;
  endfunction

  function automatic void count_hit(ref int hits[int], input longint offset);
    hits[offset] = hits.exists(offset) ? hits[offset] + 1 : 1;
  endfunction

  task automatic case_enable_fetch_edge();
    localparam int FINISH_PASSES = 4;
    localparam int OFFER_PASSES = 6;
    int finish_hits[int];
    int offer_hits[int];
    string missed;
    longint span;
    longint started;
    longint finished;
    int falls_before;
    int finish_faults;
    bit done;

    restore_config();
    enable_probe = 1'b1;

    // A's start to its finish with ENABLE left at 1
    fetch_at_finish(0, -1, started, finished, done);
    if (!done) begin
      enable_probe = 1'b0;
      recover("A with ENABLE 1");
      restore_config();
      return;
    end
    span = finished - started;
    if (span < 100) fail($sformatf("bench error, A takes only %0d cycles from its start beat to its finish", span));

    // Each pass starts its iterations three cycles later than the one before,
    // which moves the fetch loop against the ring write.
    for (int pass = 0; pass < FINISH_PASSES; pass++)
      for (int gap = 20; gap <= 70; gap++) begin
        cycles(pass * 3);
        falls_before = enable_falls;
        fetch_at_finish(gap, span, started, finished, done);
        if (!done) begin
          recover($sformatf("A after %0d idle cycles", gap));
          restore_config();
          continue;
        end
        if (enable_falls == falls_before) fail($sformatf("A after %0d idle cycles: ENABLE 0 never fetched", gap));
        else count_hit(finish_hits, enable_fall_cycle - finished);
      end

    finish_faults = enable_faults;
    for (int pass = 0; pass < OFFER_PASSES; pass++)
      for (int delay = 10; delay <= 50; delay++) begin
        cycles(pass * 3);
        falls_before = enable_falls;
        fetch_at_offer(delay, done);
        if (!done) begin
          recover($sformatf("start beat %0d cycles after the ENABLE 0 write", delay));
          restore_config();
          continue;
        end
        if (enable_falls == falls_before) fail($sformatf("start beat %0d cycles after the ENABLE 0 write: ENABLE 0 never fetched", delay));
        else count_hit(offer_hits, start_offer_cycle - enable_fall_cycle);
      end
    enable_probe = 1'b0;

    $display("fetch at finish: %0d start beats taken with ENABLE 0, ENABLE fell at these cycles from A's last row and buffer list (cycle:times):%s",
             finish_faults, offset_table(finish_hits));
    $display("fetch at offer: %0d start beats taken with ENABLE 0, first offered at these cycles from ENABLE's fall (cycle:times):%s",
             enable_faults - finish_faults, offset_table(offer_hits));
    missed = "";
    for (int offset = -4; offset <= 4; offset++) if (!finish_hits.exists(offset)) missed = {missed, $sformatf(" %0d", offset)};
    if (missed != "") fail($sformatf("bench error, ENABLE never fell at%s cycles from A's finish", missed));
    missed = "";
    for (int offset = -2; offset <= 2; offset++) if (!offer_hits.exists(offset)) missed = {missed, $sformatf(" %0d", offset)};
    if (missed != "") fail($sformatf("bench error, no start beat was first offered at%s cycles from ENABLE's fall", missed));
    restore_config();
  endtask

  // MAX_LENGTH AT THE EDGES OF ITS CLAMP

  // Interface, String views: the limit is min(MAX_LENGTH, 1024) and never
  // below 12. Each MAX_LENGTH value below takes a column of strings around
  // both ends of the clamp, checked view by view at the limit, and the
  // rejected count of STATUS must rise by the strings over that limit.
  // Values one past each end (1025 and 11) tell a clamp that starts one
  // step late from the right one; the rest pin the edges and the wide values.
  task automatic case_max_length_edges();
    logic [15:0] values[$] = '{16'd1023, 16'd1024, 16'd1025, 16'd1026, 16'h07ff, 16'h0801, 16'hffff,
                               16'd0, 16'd11, 16'd12, 16'd13};
    lengths_t lengths;
    in_beat_t beats[$];
    logic [31:0] status_before;
    logic [31:0] status_after;
    int limit;
    int expected;
    int column;
    bit done;
    string what;

    lengths = '{1025, 12, 1024, 13, 1026, 11, 1023, 0, 1025, 14, 2047, 1024};
    foreach (values[v]) begin
      what = $sformatf("MAX_LENGTH %0d", values[v]);
      limit = limit_of(values[v]);
      expected = 0;
      foreach (lengths[i]) if (lengths[i] > limit) expected++;
      ring_write(2, values[v]);
      cycles(FETCH_WAIT);
      ring_read(4, status_before);
      column = ++column_number;
      beats.delete();
      build_column(column, lengths, beats);
      send(beats);
      wait_column(4000, what, done);
      if (!done) begin
        recover(what);
        continue;
      end
      check_column(what, column, lengths, limit);
      cycles(FETCH_WAIT);
      ring_read(4, status_after);
      $display("%s: limit %0d, STATUS %h then %h", what, limit, status_before, status_after);
      if (16'(status_after[31:16] - status_before[31:16]) != expected)
        fail($sformatf("%s: strings rejected rose by %0d, expected %0d", what, 16'(status_after[31:16] - status_before[31:16]), expected));
      if (16'(status_after[15:0] - status_before[15:0]) != 1)
        fail($sformatf("%s: columns completed rose by %0d, expected 1", what, 16'(status_after[15:0] - status_before[15:0])));
    end
    ring_write(2, 32'h400);
    cycles(FETCH_WAIT);
  endtask

  // RUN

  string case_names[$] = '{"column_start_after_gather", "gather_with_enable_low", "empty_lengths_ahead", "empty_lengths_repeat",
                           "rejected_count_limit", "status_hold_on_reset", "config_after_start", "enable_after_start",
                           "config_after_start_pl_high", "enable_after_start_pl_high", "config_random", "enable_low_at_finish",
                           "enable_fetch_edge", "max_length_edges"};
  string cases_run[$];

  task automatic finish_run();
    foreach (cases_run[i])
      if (case_errors.exists(cases_run[i]))
        $display("case %s: FAIL %s", cases_run[i], first_error[cases_run[i]]);
      else
        $display("case %s: pass", cases_run[i]);
    $display("run: %0d core cycles", cycle);
    if (error_count == 0) begin
      $display("DIRECTED PASS");
    end else begin
      $display("DIRECTED FAIL %0d errors", error_count);
      $error("DIRECTED FAIL");
    end
    $finish;
  endtask

  initial begin
    string selected;
    bit known;
    selected = "";
    void'($value$plusargs("case=%s", selected));

    #0.1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (2) @(posedge clk_ring);
    checks_on = 1'b1;
    repeat (2) @(posedge clk_ring);
    #0.31 rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.29 rst_core_n = 1'b1;
    wait_ready(300, "start-up");
    crossing_checks = 1'b1;

    known = selected == "";
    foreach (case_names[i]) known |= selected == case_names[i];
    if (!known) begin
      current_case = selected;
      cases_run.push_back(selected);
      fail("no such case");
    end
    foreach (case_names[i]) begin
      if (selected != "" && selected != case_names[i]) continue;
      current_case = case_names[i];
      cases_run.push_back(case_names[i]);
      case (i)
        0: case_column_start_after_gather();
        1: case_gather_with_enable_low();
        2: case_empty_lengths_ahead();
        3: case_empty_lengths_repeat();
        4: case_rejected_count_limit();
        5: case_status_hold_on_reset();
        6: case_config_after_start();
        7: case_enable_after_start();
        8: case_config_after_start_pl_high();
        9: case_enable_after_start_pl_high();
        10: case_config_random();
        11: case_enable_low_at_finish();
        12: case_enable_fetch_edge();
        default: case_max_length_edges();
      endcase
      cycles(50);
    end
    finish_run();
  end

endmodule
