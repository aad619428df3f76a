// Directed gather testbench for core reset, long output stalls and failed views.

// MACRO MODELS
`include "models/fakeram_256x64.v"
`include "models/fakeregfile_64x64.v"
`include "models/fakeregfile_128x64.v"
`include "models/fakeram7_256x34.v"

module gather_stress_tb;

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

  localparam logic [3:0]  RING_NODE = 4'd2;
  localparam int unsigned INDEX_BASE = 32'hffff_ffe0;  // indices wrap past 0 in every column
  localparam longint      CYCLE_LIMIT = 60000;

  // Clean gather rates: one view a cycle and one data beat a cycle, less the
  // batch's ends, with a margin
  localparam real VIEW_RATE_FLOOR = 0.9;
  localparam real BYTE_RATE_FLOOR = 30.0;

  // One view a cycle once a long batch has filled the pipeline
  localparam real STEADY_VIEW_RATE_FLOOR = 0.98;

  localparam int PL_HIGH = 0;
  localparam int PL_LOW = 1;
  localparam int PL_TOGGLE = 2;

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

  int    error_count = 0;
  string current_case = "start-up";
  int    case_errors[string];

  longint cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (!case_errors.exists(current_case)) case_errors[current_case] = 0;
    case_errors[current_case]++;
    if (error_count <= 40) $display("ERROR cycle %0d [%s]: %s", cycle, current_case, message);
  endfunction

  // RANDOM NUMBERS

  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // STRING CONTENTS

  // Every byte depends on the column, the string and its position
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
  bit       in_present = 1'b0;
  in_beat_t presented = '0;
  bit       checks_on = 1'b0;
  int       pl_mode = PL_HIGH;

  assign in_tvalid = in_present;
  assign in_tdata = presented.data;
  assign in_tkeep = presented.keep;
  assign in_tlast = presented.last;
  assign in_tuser = presented.user;

  // views of the current column
  logic [127:0] view_log[$];
  bit           views_done = 1'b0;

  // payload of the current column, by full buffer index
  bytes_t       buffer_bytes[int unsigned];
  int unsigned  buffer_order[$];
  int unsigned  empty_list[$];
  int unsigned  current_buffer = 0;
  bit           buffer_open = 1'b0;
  bit           payload_partial = 1'b0;
  bit           payload_done = 1'b0;

  // gathered batches
  bytes_t       data_now;
  words_t       offsets_now;
  flags_t       flags_now;
  bytes_t       data_batches[$];
  words_t       offset_batches[$];
  flags_t       flag_batches[$];

  // counters and logs
  int           column_number = 0;
  int           columns_checked = 0;
  int           expected_flagged = 0;
  int           reset_after = 40;  // gathered data beats before the core reset
  longint       gather_views_in = 0;
  longint       gather_views_total = 0;
  longint       data_beats_out = 0;
  longint       payload_beats_out = 0;
  longint       in_stall_cycles = 0;
  longint       pack_beats_in = 0;
  bit           logging = 1'b0;
  bit           pack_logging = 1'b0;
  longint       pack_log_cycle[$];
  longint       refused_log_cycle[$];
  longint       gather_log_cycle[$];
  int           gather_log_views[$];
  longint       data_log_cycle[$];
  int           data_log_bytes[$];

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

  function automatic void clear_column();
    view_log.delete();
    views_done = 1'b0;
    buffer_bytes.delete();
    buffer_order.delete();
    empty_list.delete();
    buffer_open = 1'b0;
    payload_partial = 1'b0;
    payload_done = 1'b0;
  endfunction

  function automatic void clear_gathers();
    data_now.delete();
    offsets_now.delete();
    flags_now.delete();
    data_batches.delete();
    offset_batches.delete();
    flag_batches.delete();
  endfunction

  // PAYLOAD MONITOR

  function automatic void payload_beat();
    int count;
    int slot;
    count = count_ones(pl_tkeep);
    if (!contiguous(pl_tkeep)) fail($sformatf("payload pl_tkeep %h not contiguous", pl_tkeep));
    if (pl_tlast) fail("payload beat with pl_tlast");
    if (payload_done) fail("payload beat after the column's buffer list");
    if (payload_partial) fail("payload beat after a partial payload beat");
    if (count < 32) payload_partial = 1'b1;
    if (!(pl_tuser[4:2] inside {3'b000, 3'b001, 3'b011, 3'b111}))
      fail($sformatf("payload start slots %b not used from slot 0", pl_tuser[4:2]));
    slot = 0;
    for (int b = 0; b < count; b++) begin
      while (slot < 3 && pl_tuser[2 + slot] && pl_tuser[5 + 5 * slot +: 5] == b) begin
        int unsigned index;
        index = pl_tuser[20 + 32 * slot +: 32];
        if (buffer_bytes.exists(index)) fail($sformatf("buffer %h started twice", index));
        buffer_bytes[index] = {};
        buffer_order.push_back(index);
        current_buffer = index;
        buffer_open = 1'b1;
        slot++;
      end
      if (!buffer_open) begin
        fail($sformatf("payload byte %0d before any buffer start", b));
        break;
      end
      buffer_bytes[current_buffer].push_back(pl_tdata[8 * b +: 8]);
    end
    if (slot < 3 && pl_tuser[2 + slot])
      fail($sformatf("payload start slot %0d at byte %0d out of order or past %0d bytes", slot, pl_tuser[5 + 5 * slot +: 5], count));
  endfunction

  function automatic void buffer_list_beat();
    int count;
    count = count_ones(pl_tkeep);
    if (!pl_tlast) fail("buffer list without pl_tlast");
    if (!contiguous(pl_tkeep) || count % 4 != 0) fail($sformatf("buffer list pl_tkeep %h", pl_tkeep));
    if (payload_done) fail("second buffer list in one column");
    for (int v = 0; v < count / 4; v++) empty_list.push_back(pl_tdata[32 * v +: 32]);
    payload_done = 1'b1;
  endfunction

  // GATHER MONITOR

  function automatic void data_beat();
    int count;
    count = count_ones(pl_tkeep);
    if (!contiguous(pl_tkeep)) fail($sformatf("gathered data pl_tkeep %h not contiguous", pl_tkeep));
    if (!pl_tlast && count != 32) fail($sformatf("gathered data beat of %0d bytes without pl_tlast", count));
    for (int b = 0; b < count; b++) data_now.push_back(pl_tdata[8 * b +: 8]);
    data_beats_out++;
    if (logging) begin
      data_log_cycle.push_back(cycle);
      data_log_bytes.push_back(count);
    end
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
    for (int v = 0; v < 8; v++)
      if (v < count / 4) begin
        offsets_now.push_back(pl_tdata[32 * v +: 32]);
        flags_now.push_back(pl_tuser[116 + v]);
      end else if (pl_tuser[116 + v]) begin
        fail($sformatf("flag %0d set past the %0d offsets of the beat", v, count / 4));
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

    if (checks_on) begin
      if ($isunknown({in_tready, vw_tvalid, vw_tlast, pl_tvalid, pl_tlast, mbist_done, mbist_fail}))
        fail($sformatf("control output unknown: in_tready %b vw_tvalid %b vw_tlast %b pl_tvalid %b pl_tlast %b mbist %b%b",
                       in_tready, vw_tvalid, vw_tlast, pl_tvalid, pl_tlast, mbist_done, mbist_fail));
      if (rst_ring_n && $isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (pl_tvalid === 1'b0 && pl_tlast !== 1'b0) fail("pl_tlast high while pl_tvalid is low");
      if (!rst_core_n && (in_tready !== 1'b0 || vw_tvalid !== 1'b0 || pl_tvalid !== 1'b0))
        fail($sformatf("in_tready %b vw_tvalid %b pl_tvalid %b while rst_core_n is low", in_tready, vw_tvalid, pl_tvalid));
    end

    // input
    accepted = rst_core_n && in_present && in_tready === 1'b1;
    if (rst_core_n && in_present && !accepted) in_stall_cycles++;
    if (accepted && !presented.user[0]) pack_beats_in++;
    if (pack_logging && rst_core_n && in_present && !presented.user[0]) begin
      if (accepted) pack_log_cycle.push_back(cycle);
      else refused_log_cycle.push_back(cycle);
    end
    if (accepted && presented.user[0]) begin
      gather_views_in += presented.keep[16] ? 2 : 1;
      gather_views_total += presented.keep[16] ? 2 : 1;
      if (logging) begin
        gather_log_cycle.push_back(cycle);
        gather_log_views.push_back(presented.keep[16] ? 2 : 1);
      end
    end

    // views
    if (rst_core_n && vw_tvalid === 1'b1 && vw_tready) begin
      if (views_done) fail("view row after the column's last row");
      if (!vw_tlast && vw_tuser !== 4'hf) fail($sformatf("view row without vw_tlast has mask %b", vw_tuser));
      if (!(vw_tuser inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) fail($sformatf("view mask %b", vw_tuser));
      for (int i = 0; i < 4; i++) if (vw_tuser[i]) view_log.push_back(vw_tdata[128 * i +: 128]);
      if (vw_tlast) views_done = 1'b1;
    end

    // payload, gathered data, offsets, buffer list
    if (rst_core_n && pl_tvalid === 1'b1 && pl_tready) begin
      case (pl_tuser[1:0])
        2'd0: begin
          payload_beat();
          payload_beats_out++;
        end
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
      if (input_queue.size() > 0) begin
        presented <= input_queue.pop_front();
        in_present <= 1'b1;
      end else begin
        in_present <= 1'b0;
      end
    end
    case (pl_mode)
      PL_LOW: pl_tready <= 1'b0;
      // runs of one to four cycles, high about half the time
      PL_TOGGLE: pl_tready <= (cycle % 7 == 0) || (random_next() % 100 < 45);
      default: pl_tready <= 1'b1;
    endcase

    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("run passed %0d core cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // A core reset loses everything in flight, so the bench forgets it too
  always @(negedge rst_core_n) begin
    input_queue.delete();
    in_present = 1'b0;
    pl_stalled = 1'b0;
    vw_stalled = 1'b0;
    clear_column();
    clear_gathers();
    #0.001;
    if (checks_on && (in_tready !== 1'b0 || vw_tvalid !== 1'b0 || pl_tvalid !== 1'b0))
      fail($sformatf("in_tready %b vw_tvalid %b pl_tvalid %b not low 1 ps after rst_core_n fell", in_tready, vw_tvalid, pl_tvalid));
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

  task automatic ring_expect(input logic [5:0] address, input logic [31:0] value, input string what);
    logic [31:0] result;
    ring_access(1'b0, address, 32'h0, result);
    if (result !== value) fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, address, result, value));
  endtask

  // STIMULUS

  // Each length rides in the beat that holds its string's first byte
  function automatic void build_column(int column, int unsigned lengths[$], ref in_beat_t beats[$]);
    logic [7:0] stream[$];
    longint starts[$];
    int next;
    longint position;
    foreach (lengths[k]) begin
      starts.push_back(stream.size());
      for (int i = 0; i < lengths[k]; i++) stream.push_back(string_byte(column, k, i));
    end
    next = 0;
    position = 0;
    do begin
      in_beat_t beat;
      int fields;
      beat = '0;
      beat.user[1] = position == 0;
      for (int b = 0; b < 32 && position + b < stream.size(); b++) begin
        beat.data[8 * b +: 8] = stream[position + b];
        beat.keep[b] = 1'b1;
      end
      fields = 0;
      while (next < lengths.size() && (starts[next] < position + 32 || position + 32 >= stream.size())) begin
        if (fields == 4) break;
        beat.user[2 + 17 * fields] = 1'b1;
        beat.user[3 + 17 * fields +: 16] = lengths[next][15:0];
        fields++;
        next++;
      end
      position += 32;
      beat.last = position >= stream.size() && next == lengths.size();
      beats.push_back(beat);
    end while (!beats[$].last);
  endfunction

  // Four lengths a beat. Each beat's bytes end lead bytes short of its last
  // string's end, so with a lead strings straddle beats.
  function automatic void build_grouped(int column, int unsigned lengths[$], int lead, ref in_beat_t beats[$]);
    logic [7:0] stream[$];
    longint ends[$];
    longint position;
    int next;
    foreach (lengths[k]) begin
      for (int i = 0; i < lengths[k]; i++) stream.push_back(string_byte(column, k, i));
      ends.push_back(stream.size());
    end
    next = 0;
    position = 0;
    while (next < lengths.size() || position < stream.size()) begin
      in_beat_t beat;
      longint stop;
      beat = '0;
      beat.user[1] = next == 0;
      for (int f = 0; f < 4 && next < lengths.size(); f++) begin
        beat.user[2 + 17 * f] = 1'b1;
        beat.user[3 + 17 * f +: 16] = lengths[next][15:0];
        next++;
      end
      stop = next == lengths.size() ? stream.size() : ends[next - 1] - lead;
      if (stop < position) stop = position;
      if (stop > position + 32) stop = position + 32;
      for (int b = 0; position < stop; b++) begin
        beat.data[8 * b +: 8] = stream[position];
        beat.keep[b] = 1'b1;
        position++;
      end
      beat.last = next == lengths.size() && position == stream.size();
      beats.push_back(beat);
    end
  endfunction

  function automatic void build_gather(views_t views, ref in_beat_t beats[$]);
    for (int v = 0; v < views.size(); v += 2) begin
      in_beat_t beat;
      beat = '0;
      beat.user[0] = 1'b1;
      beat.data[127:0] = views[v];
      beat.keep = 32'h0000_ffff;
      if (v + 1 < views.size()) begin
        beat.data[255:128] = views[v + 1];
        beat.keep = 32'hffff_ffff;
      end
      beat.last = v + 2 >= views.size();
      beats.push_back(beat);
    end
  endfunction

  function automatic logic [127:0] make_view(int unsigned length, logic [31:0] prefix, int unsigned index, int unsigned offset);
    return {offset, index, prefix, length};
  endfunction

  // WAITING

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_column(int limit, string what);
    int waited;
    waited = 0;
    while (!(views_done && payload_done && input_queue.size() == 0 && !in_present)) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("%s not complete after %0d cycles: views %0d done %b, buffers %0d list %b, %0d beats queued",
                       what, limit, view_log.size(), views_done, buffer_bytes.num(), payload_done, input_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_views(int count, int limit, string what);
    int waited;
    waited = 0;
    while (view_log.size() < count) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("%s: %0d of %0d views after %0d cycles", what, view_log.size(), count, limit));
        return;
      end
    end
  endtask

  task automatic wait_batches(int count, int limit, string what);
    int waited;
    waited = 0;
    while (data_batches.size() < count || offset_batches.size() < count) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("%s: %0d data and %0d offset batches of %0d after %0d cycles, %0d bytes and %0d offsets pending",
                       what, data_batches.size(), offset_batches.size(), count, limit, data_now.size(), offsets_now.size()));
        return;
      end
    end
  endtask

  // Amount per cycle between the skip-th entry and the skip-th from the end
  function automatic real log_rate(longint stamps[$], int amounts[$], int skip);
    int first;
    int last;
    longint amount;
    first = skip;
    last = stamps.size() - 1 - skip;
    if (last <= first) return 0.0;
    amount = 0;
    for (int i = first + 1; i <= last; i++) amount += amounts[i];
    return real'(amount) / real'(stamps[last] - stamps[first]);
  endfunction

  task automatic clear_logs();
    gather_log_cycle.delete();
    gather_log_views.delete();
    data_log_cycle.delete();
    data_log_bytes.delete();
  endtask

  // CHECKS

  // Views against the strings sent, payload against the views, indices against the allocator's promise
  function automatic int unsigned check_column(string what, int column, int unsigned lengths[$]);
    int unsigned named[int unsigned];
    bit seen[int unsigned];
    int unsigned given;
    longint long_bytes;
    longint payload_total;
    int errors_before;
    errors_before = error_count;

    if (view_log.size() != lengths.size()) fail($sformatf("%s: %0d views for %0d strings", what, view_log.size(), lengths.size()));
    long_bytes = 0;
    foreach (view_log[k]) begin
      logic [127:0] view;
      int unsigned index;
      int unsigned offset;
      if (k >= lengths.size()) break;
      view = view_log[k];
      if (view[31:0] != lengths[k]) begin
        fail($sformatf("%s: view %0d has length %0d, string has %0d", what, k, view[31:0], lengths[k]));
        continue;
      end
      if (lengths[k] <= 12) begin
        for (int i = 0; i < 12; i++)
          if (view[32 + 8 * i +: 8] !== (i < lengths[k] ? string_byte(column, k, i) : 8'h00))
            fail($sformatf("%s: short view %0d byte %0d is %h", what, k, i, view[32 + 8 * i +: 8]));
        continue;
      end
      for (int i = 0; i < 4; i++)
        if (view[32 + 8 * i +: 8] !== string_byte(column, k, i)) fail($sformatf("%s: view %0d prefix byte %0d is %h", what, k, i, view[32 + 8 * i +: 8]));
      index = view[95:64];
      offset = view[127:96];
      long_bytes += lengths[k];
      if (!named.exists(index)) named[index] = 0;
      named[index] += lengths[k];
      if (!buffer_bytes.exists(index)) begin
        fail($sformatf("%s: view %0d names buffer %h, never seen on pl_", what, k, index));
        continue;
      end
      if (longint'(offset) + lengths[k] > buffer_bytes[index].size()) begin
        fail($sformatf("%s: view %0d at offset %0d length %0d overruns buffer %h of %0d bytes", what, k, offset, lengths[k],
                       index, buffer_bytes[index].size()));
        continue;
      end
      for (int i = 0; i < lengths[k]; i++)
        if (buffer_bytes[index][offset + i] !== string_byte(column, k, i)) begin
          fail($sformatf("%s: buffer %h byte %0d (string %0d byte %0d) is %h, expected %h", what, index, offset + i, k, i,
                         buffer_bytes[index][offset + i], string_byte(column, k, i)));
          break;
        end
    end

    // bytes of every buffer
    payload_total = 0;
    foreach (buffer_bytes[index]) begin
      payload_total += buffer_bytes[index].size();
      if (buffer_bytes[index].size() > 1024) fail($sformatf("%s: buffer %h holds %0d bytes", what, index, buffer_bytes[index].size()));
      if (!named.exists(index) || named[index] != buffer_bytes[index].size())
        fail($sformatf("%s: buffer %h carries %0d bytes, its views name %0d", what, index, buffer_bytes[index].size(),
                       named.exists(index) ? named[index] : 0));
    end
    if (payload_total != long_bytes) fail($sformatf("%s: %0d payload bytes for %0d bytes of long strings", what, payload_total, long_bytes));

    // every index from 0 to the last exactly once
    given = buffer_bytes.num() + empty_list.size();
    if (empty_list.size() > 8) fail($sformatf("%s: %0d empty buffers listed", what, empty_list.size()));
    foreach (buffer_bytes[index]) begin
      if (index - INDEX_BASE >= given) fail($sformatf("%s: buffer index %h outside %0d given out", what, index, given));
      seen[index - INDEX_BASE] = 1'b1;
    end
    foreach (empty_list[i]) begin
      if (empty_list[i] - INDEX_BASE >= given) fail($sformatf("%s: empty index %h outside %0d given out", what, empty_list[i], given));
      if (seen.exists(empty_list[i] - INDEX_BASE)) fail($sformatf("%s: index %h both used and listed empty", what, empty_list[i]));
      seen[empty_list[i] - INDEX_BASE] = 1'b1;
    end
    if (seen.num() != given) fail($sformatf("%s: %0d distinct indices for %0d delivered", what, seen.num(), given));

    columns_checked++;
    $display("%s: %0d strings, %0d buffers, %0d empty, %0d payload bytes, %s", what, lengths.size(), buffer_bytes.num(),
             empty_list.size(), payload_total, error_count == errors_before ? "exact" : "MISMATCH");
    return given;
  endfunction

  // Expected bytes come from the checked payload, so a good long view must lie inside one
  function automatic void check_batch(string what, views_t views, flags_t must_flag);
    bytes_t data;
    words_t offsets;
    flags_t flags;
    int unsigned running;
    int position;
    int flagged;
    int errors_before;
    errors_before = error_count;

    if (data_batches.size() == 0 || offset_batches.size() == 0) begin
      fail($sformatf("%s: batch never completed on pl_", what));
      return;
    end
    data = data_batches.pop_front();
    offsets = offset_batches.pop_front();
    flags = flag_batches.pop_front();
    if (offsets.size() != views.size()) fail($sformatf("%s: %0d offsets for %0d views", what, offsets.size(), views.size()));

    running = 0;
    position = 0;
    flagged = 0;
    foreach (views[v]) begin
      int unsigned length;
      int unsigned index;
      int unsigned offset;
      bytes_t expected;
      length = views[v][31:0];
      index = views[v][95:64];
      offset = views[v][127:96];
      expected.delete();
      if (!must_flag[v]) begin
        if (length <= 12) begin
          for (int i = 0; i < length; i++) expected.push_back(views[v][32 + 8 * i +: 8]);
        end else if (buffer_bytes.exists(index) && longint'(offset) + length <= buffer_bytes[index].size()) begin
          for (int i = 0; i < length; i++) expected.push_back(buffer_bytes[index][offset + i]);
        end else begin
          fail($sformatf("%s: bench error, good view %0d names no checked bytes", what, v));
        end
      end
      if (v >= offsets.size()) break;
      if (flags[v] !== must_flag[v])
        fail($sformatf("%s: view %0d (length %0d index %h offset %0d) flag %b, expected %b", what, v, length, index, offset,
                       flags[v], must_flag[v]));
      flagged += flags[v];
      running += expected.size();
      if (offsets[v] !== running) begin
        fail($sformatf("%s: view %0d (length %0d index %h offset %0d) ends at %0d, expected %0d", what, v, length, index, offset,
                       offsets[v], running));
        running = offsets[v];
        position = offsets[v];
        continue;
      end
      foreach (expected[i]) begin
        if (position + i >= data.size() || data[position + i] !== expected[i]) begin
          fail($sformatf("%s: view %0d byte %0d (data byte %0d) is %h, expected %h", what, v, i, position + i,
                         position + i < data.size() ? data[position + i] : 8'hxx, expected[i]));
          break;
        end
      end
      position += expected.size();
    end
    if (data.size() != running) fail($sformatf("%s: %0d gathered bytes, offsets end at %0d", what, data.size(), running));
    $display("%s: %0d views, %0d flagged, %0d bytes, %s", what, views.size(), flagged, data.size(),
             error_count == errors_before ? "exact" : "MISMATCH");
  endfunction

  function automatic flags_t no_flags(int count);
    flags_t flags;
    repeat (count) flags.push_back(1'b0);
    return flags;
  endfunction

  // RESETS

  task automatic start_up();
    #0.1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (2) @(posedge clk_ring);
    checks_on = 1'b1;
    repeat (2) @(posedge clk_ring);
    #0.31 rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.29 rst_core_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int length);
    @(posedge clk_core);
    #0.37 rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #0.41 rst_core_n = 1'b1;
  endtask

  // CASE 1: CORE RESET IN A GATHER BATCH

  task automatic case_core_reset();
    int unsigned lengths[$];
    in_beat_t beats[$];
    views_t views;
    longint released;
    longint ready_at;
    longint beats_before;
    real rate;
    int column;

    current_case = "core reset";
    lengths.delete();
    repeat (24) lengths.push_back(1000);

    column = ++column_number;
    clear_column();
    build_column(column, lengths, beats);
    foreach (beats[i]) input_queue.push_back(beats[i]);
    wait_column(4000, "reset column");
    void'(check_column("reset column", column, lengths));

    // twice the order queue, so views wait at every stage and on in_
    views.delete();
    repeat (2) foreach (view_log[k]) views.push_back(view_log[k]);
    beats.delete();
    build_gather(views, beats);
    beats_before = data_beats_out;
    foreach (beats[i]) input_queue.push_back(beats[i]);
    for (int waited = 0; data_beats_out - beats_before < reset_after; waited++) begin
      if (waited > 2000) begin
        fail("no gathered data before the core reset");
        break;
      end
      @(posedge clk_core);
    end
    $display("core reset: %0d data beats out, %0d of %0d views taken, %0d beats still queued", data_beats_out - beats_before,
             gather_views_in, views.size(), input_queue.size() + in_present);
    if (input_queue.size() + in_present == 0) fail("gather batch fully taken before the reset, in_ stage not covered");
    core_reset_pulse(3);
    released = cycle;

    // quiet until new input
    ready_at = -1;
    for (int c = 0; c < 300; c++) begin
      @(posedge clk_core);
      #0.05;
      if (vw_tvalid !== 1'b0 || pl_tvalid !== 1'b0 || vw_tlast !== 1'b0 || pl_tlast !== 1'b0)
        fail($sformatf("output active after the core reset: vw_tvalid %b vw_tlast %b pl_tvalid %b pl_tlast %b", vw_tvalid,
                       vw_tlast, pl_tvalid, pl_tlast));
      if ($isunknown({in_tready, ring_out_valid, mbist_done, mbist_fail}) || mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail($sformatf("control output after the core reset: in_tready %b ring_out_valid %b mbist %b%b", in_tready, ring_out_valid,
                       mbist_done, mbist_fail));
      if (c < 8 && in_tready !== 1'b0) fail($sformatf("in_tready high %0d cycles after the core reset, before a fetch", c));
      if (ready_at < 0 && in_tready === 1'b1) ready_at = cycle - released;
    end
    if (ready_at < 0) fail("in_tready still low 300 cycles after the core reset");
    $display("core reset: in_tready rose %0d cycles after release", ready_at);
    ring_expect(4, 32'h0, "STATUS after the core reset");
    ring_expect(5, 32'h0, "GATHER_STATUS after the core reset");
    ring_expect(3, INDEX_BASE, "INDEX_BASE kept through the core reset");
    gather_views_in = 0;
    gather_views_total = 0;
    columns_checked = 0;

    // a fresh column and its gather, the clean byte rate with it
    lengths.delete();
    repeat (24) lengths.push_back(1000);
    column = ++column_number;
    clear_column();
    beats.delete();
    build_column(column, lengths, beats);
    foreach (beats[i]) input_queue.push_back(beats[i]);
    wait_column(4000, "column after the reset");
    void'(check_column("column after the reset", column, lengths));

    views.delete();
    foreach (view_log[k]) views.push_back(view_log[k]);
    beats.delete();
    build_gather(views, beats);
    clear_logs();
    logging = 1'b1;
    foreach (beats[i]) input_queue.push_back(beats[i]);
    wait_batches(1, 3000, "gather after the reset");
    logging = 1'b0;
    check_batch("gather after the reset", views, no_flags(views.size()));
    rate = log_rate(data_log_cycle, data_log_bytes, 2);
    $display("FIGURE gather_bytes_per_cycle %.3f", rate);
    if (rate < BYTE_RATE_FLOOR) fail($sformatf("1,000-byte views gathered at %.3f bytes a cycle, below %.1f", rate, BYTE_RATE_FLOOR));
    if (data_log_cycle.size() > 0 && gather_log_cycle.size() > 0)
      $display("FIGURE gather_first_data_latency_cycles %0d", data_log_cycle[0] - gather_log_cycle[0]);
  endtask

  // CLEAN VIEW RATE

  task automatic case_view_rate();
    int unsigned lengths[$];
    in_beat_t beats[$];
    views_t views;
    real rate;
    int column;

    current_case = "view rate";
    lengths.delete();
    repeat (256) lengths.push_back(16);
    column = ++column_number;
    clear_column();
    build_column(column, lengths, beats);
    foreach (beats[i]) input_queue.push_back(beats[i]);
    wait_column(3000, "16-byte column");
    void'(check_column("16-byte column", column, lengths));

    views.delete();
    foreach (view_log[k]) views.push_back(view_log[k]);
    beats.delete();
    build_gather(views, beats);
    clear_logs();
    logging = 1'b1;
    foreach (beats[i]) input_queue.push_back(beats[i]);
    wait_batches(1, 3000, "gather of 16-byte views");
    logging = 1'b0;
    check_batch("gather of 16-byte views", views, no_flags(views.size()));
    rate = log_rate(gather_log_cycle, gather_log_views, 8);
    $display("FIGURE gather_views_per_cycle %.3f", rate);
    if (rate < VIEW_RATE_FLOOR) fail($sformatf("16-byte views taken at %.3f a cycle, below %.2f", rate, VIEW_RATE_FLOOR));
    $display("FIGURE gather_16byte_data_bytes_per_cycle %.3f", log_rate(data_log_cycle, data_log_bytes, 8));
  endtask

  // LONG BATCH VIEW RATE

  // Every offsets beat meets a data beat on pl_ here, and neither may cost
  // a packing cycle
  task automatic case_long_batch();
    int unsigned lengths[$];
    in_beat_t beats[$];
    views_t views;
    real whole;
    real steady;
    int column;

    current_case = "long batch";
    lengths.delete();
    repeat (1200) lengths.push_back(16);
    column = ++column_number;
    clear_column();
    build_column(column, lengths, beats);
    foreach (beats[i]) input_queue.push_back(beats[i]);
    wait_column(4000, "1,200-string column");
    void'(check_column("1,200-string column", column, lengths));

    views.delete();
    foreach (view_log[k]) views.push_back(view_log[k]);
    beats.delete();
    build_gather(views, beats);
    clear_logs();
    logging = 1'b1;
    foreach (beats[i]) input_queue.push_back(beats[i]);
    wait_batches(1, 4000, "gather of 1,200 views");
    logging = 1'b0;
    check_batch("gather of 1,200 views", views, no_flags(views.size()));
    whole = log_rate(gather_log_cycle, gather_log_views, 8);
    steady = log_rate(gather_log_cycle, gather_log_views, gather_log_cycle.size() / 4);
    $display("FIGURE gather_long_batch_views_per_cycle %.3f", whole);
    $display("FIGURE gather_long_batch_middle_views_per_cycle %.3f", steady);
    if (whole < VIEW_RATE_FLOOR) fail($sformatf("1,200 views taken at %.3f a cycle, below %.2f", whole, VIEW_RATE_FLOOR));
    if (steady < STEADY_VIEW_RATE_FLOOR)
      fail($sformatf("middle half of 1,200 views taken at %.3f a cycle, below %.2f", steady, STEADY_VIEW_RATE_FLOOR));
  endtask

  // CASE 2: LONG OUTPUT STALL

  task automatic case_stall(int release_mode, string what);
    int unsigned lengths[$];
    in_beat_t beats[$];
    in_beat_t gather[$];
    views_t views;
    int column;
    longint stalls;
    longint views_before;
    longint payload_before;
    longint data_before;
    longint pack_before;
    longint released;
    longint finished;

    current_case = what;
    lengths.delete();
    repeat (96) lengths.push_back(240);
    column = ++column_number;
    clear_column();
    build_column(column, lengths, beats);

    // the first 64 strings end exactly at beat 480
    for (int i = 0; i < 480; i++) input_queue.push_back(beats[i]);
    wait_views(64, 3000, what);
    views.delete();
    for (int k = 0; k < 64; k++) views.push_back(view_log[k]);
    build_gather(views, gather);

    pl_mode = PL_LOW;
    cycles(2);
    views_before = gather_views_in;
    payload_before = payload_beats_out;
    data_before = data_beats_out;
    stalls = in_stall_cycles;
    pack_before = pack_beats_in;
    foreach (gather[i]) input_queue.push_back(gather[i]);
    for (int i = 480; i < beats.size(); i++) input_queue.push_back(beats[i]);
    cycles(2000);
    $display("%s: during 2000 stalled cycles %0d of 64 views and %0d of %0d pack beats taken, in_ stalled %0d cycles",
             what, gather_views_in - views_before, pack_beats_in - pack_before, beats.size() - 480, in_stall_cycles - stalls);
    if (payload_beats_out != payload_before || data_beats_out != data_before) fail("pl_ beats taken while pl_tready was low");

    pl_mode = release_mode;
    released = cycle;
    wait_column(8000, what);
    wait_batches(1, 4000, what);
    finished = cycle;
    pl_mode = PL_HIGH;
    void'(check_column(what, column, lengths));
    check_batch({what, " gather"}, views, no_flags(views.size()));
    $display("%s: column and batch complete %0d cycles after pl_tready was released", what, finished - released);
  endtask

  // CASE 3: FAILED VIEWS

  // Twelve 1,000-byte buffers a slice over eight slots: every slice reuses the
  // slots of its first four strings (rows 0 to 3), so views 0 to 15 must flag.
  task automatic case_reused(output views_t column_views);
    int unsigned lengths[$];
    in_beat_t beats[$];
    views_t views;
    flags_t must_flag;
    longint started;
    int column;

    current_case = "failed views";
    lengths.delete();
    repeat (48) lengths.push_back(1000);
    column = ++column_number;
    clear_column();
    build_column(column, lengths, beats);
    foreach (beats[i]) input_queue.push_back(beats[i]);
    wait_column(6000, "reused-slot column");
    void'(check_column("reused-slot column", column, lengths));
    column_views = view_log;

    views.delete();
    must_flag.delete();
    foreach (view_log[k]) begin
      views.push_back(view_log[k]);
      must_flag.push_back(k < 16);
    end
    beats.delete();
    build_gather(views, beats);
    started = cycle;
    foreach (beats[i]) input_queue.push_back(beats[i]);
    wait_batches(1, 4000, "reused-slot batch");
    check_batch("reused-slot batch", views, must_flag);
    $display("reused-slot batch: %0d views in %0d cycles", views.size(), cycle - started);
    expected_flagged += 16;
  endtask

  task automatic case_failed(views_t old_views);
    int unsigned lengths[$];
    in_beat_t beats[$];
    views_t good;
    views_t views;
    flags_t must_flag;
    int unsigned given;
    int unsigned stale[$];
    int column;
    int failed;
    int step;

    current_case = "failed views";
    lengths.delete();
    repeat (12) lengths.push_back(1000);
    column = ++column_number;
    clear_column();
    build_column(column, lengths, beats);
    foreach (beats[i]) input_queue.push_back(beats[i]);
    wait_column(4000, "failed-view column");
    given = check_column("failed-view column", column, lengths);

    // indices of the previous column that this one never gave out, which
    // needs a previous column with more buffers than this one
    foreach (old_views[k])
      if (old_views[k][95:64] - INDEX_BASE >= given) stale.push_back(k);
    if (stale.size() == 0) begin
      fail("no view of the previous column is stale in this one");
      stale.push_back(0);
    end

    // good views, whole strings and pieces of them
    foreach (view_log[k]) good.push_back(view_log[k]);
    good.push_back(make_view(500, 32'h0, view_log[3][95:64], view_log[3][127:96] + 37));
    good.push_back(make_view(13, 32'h0, view_log[9][95:64], view_log[9][127:96] + 987));
    good.push_back(make_view(1000, 32'h0, view_log[11][95:64], view_log[11][127:96]));

    views.delete();
    must_flag.delete();
    failed = 0;
    step = 0;
    foreach (good[g]) begin
      logic [127:0] source;
      int unsigned index;
      views.push_back(good[g]);
      must_flag.push_back(1'b0);
      source = view_log[g % view_log.size()];
      index = source[95:64];
      for (int f = 0; f < 3; f++) begin
        logic [127:0] view;
        case (step % 9)
          0: view = make_view(1000, source[63:32], INDEX_BASE + given + step, 0);
          1: view = old_views[stale[step % stale.size()]];
          2: view = make_view(1000, source[63:32], index, 1 + step % 24);
          3: view = make_view(1000, source[63:32], index, 1024 + step);
          4: view = make_view(1001, source[63:32], index, 0);
          5: view = make_view(1000, source[63:32], INDEX_BASE - 1 - step, 0);
          6: view = make_view(1000, source[63:32], empty_list.size() > 0 ? empty_list[step % empty_list.size()] : INDEX_BASE + given, 0);
          7: view = make_view(1025 + 100 * step, source[63:32], index, 0);
          default: view = make_view(1000, source[63:32], index, 32'h8000_0000);
        endcase
        views.push_back(view);
        must_flag.push_back(1'b1);
        failed++;
        step++;
      end
      // a short view now and then, never flagged
      if (g % 5 == 2) begin
        views.push_back(make_view(g % 13, 32'h4433_2211 + g, 32'h8877_6655, 32'hccbb_aa99));
        must_flag.push_back(1'b0);
      end
    end

    beats.delete();
    build_gather(views, beats);
    foreach (beats[i]) input_queue.push_back(beats[i]);
    wait_batches(1, 6000, "failed-view batch");
    check_batch("failed-view batch", views, must_flag);
    $display("failed views: %0d views, %0d expected flagged", views.size(), failed);
    expected_flagged += failed;
  endtask

  // CASE 4: SHORT STRINGS AT FOUR A CYCLE

  // Four lengths a beat from the host must be taken at one beat a cycle once
  // the column has started, with the bytes in step and with them behind.
  localparam int SHORT_START_CYCLES = 10;

  task automatic case_short_strings(int lead);
    int unsigned lengths[$];
    in_beat_t beats[$];
    string what;
    int column;
    int refused;
    longint first;
    longint last;

    current_case = "short strings";
    what = $sformatf("short strings, bytes %0d behind", lead);
    lengths.delete();
    repeat (6000) lengths.push_back(random_next() % 9);
    column = ++column_number;
    clear_column();
    beats.delete();
    build_grouped(column, lengths, lead, beats);
    pack_log_cycle.delete();
    refused_log_cycle.delete();
    pack_logging = 1'b1;
    foreach (beats[i]) input_queue.push_back(beats[i]);
    wait_column(4000, what);
    pack_logging = 1'b0;
    void'(check_column(what, column, lengths));
    if (pack_log_cycle.size() != beats.size()) begin
      fail($sformatf("%s: %0d of %0d beats logged", what, pack_log_cycle.size(), beats.size()));
      return;
    end

    first = pack_log_cycle[0];
    last = pack_log_cycle[$];
    refused = 0;
    foreach (refused_log_cycle[i])
      if (refused_log_cycle[i] > first + SHORT_START_CYCLES && refused_log_cycle[i] < last) begin
        if (refused < 4) fail($sformatf("%s: beat refused %0d cycles after the first", what, refused_log_cycle[i] - first));
        refused++;
      end
    $display("%s: %0d beats in %0d cycles, %0d refused after the first %0d cycles", what, beats.size(), last - first + 1,
             refused, SHORT_START_CYCLES);
    $display("FIGURE short_strings_lead%0d_views_per_cycle %.3f", lead, real'(lengths.size()) / real'(last - first + 1));
  endtask

  // END OF RUN

  task automatic finish_run();
    string names[$];
    names = '{"core reset", "view rate", "long batch", "stall then high", "stall then toggle", "failed views", "short strings"};
    foreach (names[i])
      $display("case %s: %s", names[i], case_errors.exists(names[i]) ? $sformatf("FAIL %0d errors", case_errors[names[i]]) : "pass");
    $display("run: %0d core cycles", cycle);
    if (error_count == 0) begin
      $display("STRESS PASS");
    end else begin
      $display("STRESS FAIL %0d errors", error_count);
      $error("STRESS FAIL");
    end
    $finish;
  endtask

  initial begin
    views_t reused_views;
    void'($value$plusargs("reset_after=%d", reset_after));
    start_up();
    current_case = "start-up";
    cycles(3);

    ring_write(3, INDEX_BASE);
    ring_expect(3, INDEX_BASE, "INDEX_BASE");
    cycles(200);

    case_core_reset();
    case_view_rate();
    case_long_batch();
    case_stall(PL_HIGH, "stall then high");
    case_stall(PL_TOGGLE, "stall then toggle");
    case_reused(reused_views);
    case_failed(reused_views);
    case_short_strings(0);
    case_short_strings(5);

    // status since the core reset
    current_case = "failed views";
    cycles(400);
    ring_expect(4, {16'd0, 16'(columns_checked)}, "STATUS at the end");
    ring_expect(5, {16'(expected_flagged), 16'(gather_views_total)}, "GATHER_STATUS at the end");
    finish_run();
  end

endmodule
