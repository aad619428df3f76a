// Self-checking top-level testbench of the string-view column builder.

// MACRO MODELS
// These replace the project's macro models in every build of the bench, so
// that the memory BIST run can place a stuck-at cell in one macro.
`include "models/fakeram_256x64_stuck.v"
`include "models/fakeregfile_64x64_stuck.v"
`include "models/fakeregfile_128x64_stuck.v"
`include "models/fakeram7_256x34_stuck.v"

module svb_tb;

  import svb_model_pkg::*;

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

  typedef int unsigned index_list_t[$];

  typedef struct {
    int           column;
    int           k;
    logic [127:0] view;
  } seen_view_t;

  localparam logic [3:0] RING_NODE = 4'd2;
  localparam int unsigned ID_VALUE = 32'h5356_4201;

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
  logic         vw_tready = 1'b0;
  logic [511:0] vw_tdata;
  logic [3:0]   vw_tuser;
  logic         vw_tlast;

  logic         pl_tvalid;
  logic         pl_tready = 1'b0;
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

  // RUN SETTINGS

  string  test_name = "workload";
  longint seed = 1;
  real    core_period = 0.943;
  int     error_limit = 1;
  bit     verbose = 1'b0;
  longint cycle_limit = 60000;

  svb_model model;

  // RANDOM NUMBERS

  // Own generator, so stimulus does not depend on how $urandom is seeded
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low) return low;
    return low + random_next() % (high - low + 1);
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // CLOCKS

  initial begin
    int period_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = int'(core_period * 1000.0);
    low_ps = period_ps / 2;
    forever begin
      #(real'(low_ps) / 1000.0) clk_core = 1'b1;
      #(real'(period_ps - low_ps) / 1000.0) clk_core = 1'b0;
    end
  end

  // Ring clock starts at an odd phase to the core clock
  initial begin
    #1.317;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // BENCH STATE

  longint   cycle = 0;
  longint   last_activity = 0;
  in_beat_t main_queue[$];
  in_beat_t priority_beats[$];
  in_beat_t gather_queue[$];
  bit       in_present = 1'b0;
  in_beat_t presented = '0;
  bit       main_batch_open = 1'b0;
  bit       replace_presented = 1'b0;
  bit       column_seen = 1'b0;
  realtime  column_hold_until = 0;
  int       in_gap_percent = 0;
  int       vw_ready_percent = 100;
  int       pl_ready_percent = 100;
  bit       logging = 1'b0;
  bit       reset_checks = 1'b0;

  longint   in_stall_cycles = 0;
  longint   pack_beats_in = 0;
  longint   pack_bytes_in = 0;
  longint   gather_views_in = 0;
  longint   rows_out = 0;
  longint   views_out = 0;
  longint   payload_out = 0;
  longint   data_beats_out = 0;

  longint   pack_log_cycle[$];
  int       pack_log_bytes[$];
  longint   row_log_cycle[$];
  int       row_log_views[$];
  longint   gather_log_cycle[$];
  int       gather_log_views[$];
  longint   data_log_cycle[$];
  int       data_log_bytes[$];

  seen_view_t view_log[$];

  assign in_tvalid = in_present;
  assign in_tdata = presented.data;
  assign in_tkeep = presented.keep;
  assign in_tlast = presented.last;
  assign in_tuser = presented.user;

  function automatic void bench_fail(string message);
    model.fail(message);
  endfunction

  function automatic int count_ones(logic [31:0] value);
    int total;
    total = 0;
    for (int b = 0; b < 32; b++) total += int'(value[b]);
    return total;
  endfunction

  // INPUT DRIVER

  function automatic bit next_beat(output in_beat_t beat, input bit after_reset);
    if (priority_beats.size() > 0) begin
      beat = priority_beats.pop_front();
      return 1'b1;
    end
    if (!after_reset && random_percent(in_gap_percent)) return 1'b0;
    if (!main_batch_open && gather_queue.size() > 0 && column_seen) begin
      while (gather_queue.size() > 0) begin
        in_beat_t item;
        item = gather_queue.pop_front();
        priority_beats.push_back(item);
        if (item.last) break;
      end
      beat = priority_beats.pop_front();
      return 1'b1;
    end
    if (main_queue.size() == 0) return 1'b0;
    if (!after_reset && main_queue[0].user[0] == 1'b0 && main_queue[0].user[1] && $realtime < column_hold_until) return 1'b0;
    beat = main_queue.pop_front();
    if (beat.user[0]) main_batch_open = !beat.last;
    return 1'b1;
  endfunction

  function automatic bit driver_busy();
    return in_present || main_queue.size() > 0 || priority_beats.size() > 0 || gather_queue.size() > 0;
  endfunction

  // CORE CLOCK MONITORS AND DRIVER

  logic         vw_stalled = 1'b0;
  logic [516:0] vw_held = '0;
  longint       vw_offered = 0;
  logic         pl_stalled = 1'b0;
  logic [412:0] pl_held = '0;

  always @(posedge clk_core) begin
    in_beat_t beat;
    bit accepted;

    cycle = cycle + 1;

    // no transfer while in reset
    if (!rst_core_n && reset_checks) begin
      if (in_tvalid && in_tready) bench_fail($sformatf("cycle %0d: in_ handshake while rst_core_n is low", cycle));
      if (vw_tvalid && vw_tready) bench_fail($sformatf("cycle %0d: vw_ handshake while rst_core_n is low", cycle));
      if (pl_tvalid && pl_tready) bench_fail($sformatf("cycle %0d: pl_ handshake while rst_core_n is low", cycle));
    end

    // input
    if (rst_core_n && in_present && !in_tready) in_stall_cycles++;
    accepted = rst_core_n && in_present && in_tready;
    if (accepted) begin
      model.in_beat(cycle, presented.data, presented.keep, presented.last, presented.user);
      last_activity = cycle;
      if (presented.user[0] == 1'b0) begin
        pack_beats_in++;
        pack_bytes_in += count_ones(presented.keep);
        if (presented.user[1]) begin
          column_seen = 1'b1;
          if (verbose) $display("%t cycle %0d: column %0d starts, limit %0d base %h", $realtime, cycle,
                                model.input_column.id, model.input_column.limit, model.input_column.base);
        end
        if (logging) begin
          pack_log_cycle.push_back(cycle);
          pack_log_bytes.push_back(count_ones(presented.keep));
        end
      end else begin
        gather_views_in += (presented.keep[16] ? 2 : 1);
        if (logging) begin
          gather_log_cycle.push_back(cycle);
          gather_log_views.push_back(presented.keep[16] ? 2 : 1);
        end
      end
    end

    // views
    if (!vw_stalled) vw_offered = cycle;
    if (rst_core_n && vw_tvalid && vw_tready) begin
      int column_id;
      int first_k;
      column_id = -1;
      first_k = 0;
      if (model.view_position < model.columns.size()) begin
        column_id = model.columns[model.view_position].id;
        first_k = model.columns[model.view_position].view_count;
      end
      model.view_row(cycle, vw_offered, vw_tdata, vw_tuser, vw_tlast);
      last_activity = cycle;
      rows_out++;
      for (int i = 0; i < 4; i++)
        if (vw_tuser[i]) begin
          seen_view_t seen;
          seen.column = column_id;
          seen.k = first_k + i;
          seen.view = vw_tdata[128 * i +: 128];
          view_log.push_back(seen);
          views_out++;
        end
      if (view_log.size() > 4096) repeat (2048) void'(view_log.pop_front());
      if (logging) begin
        row_log_cycle.push_back(cycle);
        row_log_views.push_back(count_ones({28'd0, vw_tuser}));
      end
    end

    // payload
    if (rst_core_n && pl_tvalid && pl_tready) begin
      model.pl_beat(cycle, pl_tdata, pl_tkeep, pl_tlast, pl_tuser);
      last_activity = cycle;
      if (verbose && pl_tuser[1:0] != 2'd1)
        $display("%t cycle %0d: pl_ kind %0d keep %h starts %b at %0d %0d %0d last %b", $realtime, cycle, pl_tuser[1:0], pl_tkeep,
                 pl_tuser[4:2], pl_tuser[9:5], pl_tuser[14:10], pl_tuser[19:15], pl_tlast);
      case (pl_tuser[1:0])
        2'd0: payload_out++;
        2'd1: begin
          data_beats_out++;
          if (logging) begin
            data_log_cycle.push_back(cycle);
            data_log_bytes.push_back(count_ones(pl_tkeep));
          end
        end
        default: ;
      endcase
    end

    // a stalled beat holds until taken
    if (rst_core_n && vw_stalled && !(vw_tvalid && {vw_tdata, vw_tuser, vw_tlast} === vw_held))
      bench_fail($sformatf("cycle %0d: vw_ beat changed or dropped while stalled", cycle));
    if (rst_core_n && pl_stalled && !(pl_tvalid && {pl_tdata, pl_tkeep, pl_tuser, pl_tlast} === pl_held))
      bench_fail($sformatf("cycle %0d: pl_ beat changed or dropped while stalled", cycle));
    vw_stalled = rst_core_n && vw_tvalid && !vw_tready;
    vw_held = {vw_tdata, vw_tuser, vw_tlast};
    pl_stalled = rst_core_n && pl_tvalid && !pl_tready;
    pl_held = {pl_tdata, pl_tkeep, pl_tuser, pl_tlast};

    // drive
    if (replace_presented) begin
      replace_presented = 1'b0;
      if (next_beat(beat, 1'b1)) begin
        in_present <= 1'b1;
        presented <= beat;
      end else begin
        in_present <= 1'b0;
      end
    end else if (!in_present || accepted) begin
      if (next_beat(beat, 1'b0)) begin
        in_present <= 1'b1;
        presented <= beat;
      end else begin
        in_present <= 1'b0;
      end
    end
    vw_tready <= random_percent(vw_ready_percent);
    pl_tready <= random_percent(pl_ready_percent);

    // watchdog
    if (cycle > cycle_limit) begin
      bench_fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $finish;
    end
    if (cycle - last_activity > 6000 && (driver_busy() || (cycle % 512 == 0 && !model.idle()))) begin
      bench_fail($sformatf("cycle %0d: no transfer on any port for 6000 cycles, in_tvalid %b in_tready %b, pending:%s",
                           cycle, in_present, in_tready, model.pending()));
      $finish;
    end
    if (model.errors >= error_limit) begin
      $display("BENCH FAIL %0d errors, first: %s", model.errors, model.first_error);
      $finish;
    end
  end

  // Valid and ready fall with the reset, before any clock edge
  always @(negedge rst_core_n) begin
    #0.001;
    if (reset_checks && (in_tready !== 1'b0 || vw_tvalid !== 1'b0 || pl_tvalid !== 1'b0))
      bench_fail($sformatf("cycle %0d: in_tready %b vw_tvalid %b pl_tvalid %b not low 1 ps after rst_core_n fell", cycle, in_tready, vw_tvalid, pl_tvalid));
  end

  always @(negedge rst_ring_n) begin
    #0.001;
    if (reset_checks && ring_out_valid !== 1'b0)
      bench_fail($sformatf("cycle %0d: ring_out_valid not low 1 ps after rst_ring_n fell", cycle));
  end

  // RING DRIVER AND MONITOR

  ring_packet_t ring_send[$];
  int           ring_send_tag[$];
  ring_packet_t ring_history[2] = '{default: '0};
  int           ring_history_tag[2] = '{default: 0};
  bit           ring_history_reset[2] = '{default: 1'b1};
  int           ring_history_grace[2] = '{default: 0};
  int           ring_tag_next = 1;
  int           ring_done_tag[$];
  logic [31:0]  ring_done_data[$];
  int           ring_edges_since_release = 0;
  logic [31:0]  ring_mirror[8];
  int           ring_packets_checked = 0;

  function automatic void ring_mirror_reset();
    for (int a = 0; a < 8; a++) ring_mirror[a] = 0;
    ring_mirror[0] = ID_VALUE;
    ring_mirror[1] = 32'h1;
    ring_mirror[2] = 32'h400;
  endfunction

  initial ring_mirror_reset();

  always @(posedge clk_ring) begin
    ring_packet_t sampled;
    ring_packet_t returned;
    ring_packet_t expected;
    bit check_data;

    sampled = ring_in;
    returned = '{valid: ring_out_valid, write: ring_out_write, done: ring_out_done, node: ring_out_node,
                 address: ring_out_addr, data: ring_out_data};

    if (rst_ring_n) ring_edges_since_release++;
    else ring_edges_since_release = 0;

    if (!rst_ring_n && reset_checks && ring_out_valid !== 1'b0)
      bench_fail($sformatf("cycle %0d: ring_out_valid high while rst_ring_n is low", cycle));

    // forwarding two cycles later
    expected = ring_history[1];
    check_data = 1'b1;
    if (expected.valid && expected.node == RING_NODE && !expected.done) begin
      expected.done = 1'b1;
      check_data = expected.write;
    end
    if (rst_ring_n && !ring_history_reset[1] && !ring_history_reset[0]) begin
      if (ring_out_valid !== expected.valid) begin
        // A packet that meets the last two cycles of the reset synchronizer may be lost
        if (expected.valid && ring_history_grace[1] <= 2 && ring_out_valid === 1'b0) begin
          if (ring_history_tag[1] != 0) begin
            ring_done_tag.push_back(-ring_history_tag[1]);
            ring_done_data.push_back(32'h0);
          end
        end else begin
          bench_fail($sformatf("cycle %0d: ring_out_valid %b, expected %b two ring cycles after input", cycle, ring_out_valid, expected.valid));
        end
      end else if (expected.valid) begin
        ring_packets_checked++;
        if (returned.write !== expected.write || returned.done !== expected.done || returned.node !== expected.node ||
            returned.address !== expected.address || (check_data && returned.data !== expected.data))
          bench_fail($sformatf("cycle %0d: ring packet out %h, expected %h", cycle, returned, expected));
        if (ring_history[1].node == RING_NODE && !ring_history[1].done) begin
          if (!expected.write) begin
            int unsigned address;
            address = expected.address;
            if (address < 4 && returned.data !== ring_mirror[address])
              bench_fail($sformatf("cycle %0d: ring read of 0x%02h gave %h, expected %h", cycle, address, returned.data, ring_mirror[address]));
            if (address >= 7 && returned.data !== 0)
              bench_fail($sformatf("cycle %0d: ring read of unused 0x%02h gave %h", cycle, address, returned.data));
          end else if (expected.address >= 1 && expected.address <= 3) begin
            ring_mirror[expected.address] = expected.data;
            model.ring_written(expected.address, expected.data);
            column_hold_until = $realtime + 150.0;
            if (verbose) $display("%t cycle %0d: register 0x%02h written with %h", $realtime, cycle, expected.address, expected.data);
          end
        end
        if (ring_history_tag[1] != 0) begin
          ring_done_tag.push_back(ring_history_tag[1]);
          ring_done_data.push_back(returned.data);
        end
      end
    end

    ring_history[1] = ring_history[0];
    ring_history_tag[1] = ring_history_tag[0];
    ring_history_reset[1] = ring_history_reset[0];
    ring_history_grace[1] = ring_history_grace[0];
    ring_history[0] = sampled;
    ring_history_tag[0] = ring_send_tag.size() > 0 && sampled.valid ? ring_send_tag[0] : 0;
    if (sampled.valid && ring_send_tag.size() > 0) void'(ring_send_tag.pop_front());
    ring_history_reset[0] = !rst_ring_n;
    ring_history_grace[0] = ring_edges_since_release;

    if (ring_send.size() > 0 && rst_ring_n) ring_in <= ring_send.pop_front();
    else ring_in <= '0;
  end

  always @(negedge rst_ring_n) begin
    ring_mirror_reset();
    model.reset_ring();
  end

  task automatic ring_access(input bit write, input logic [3:0] node, input logic [5:0] address, input logic [31:0] value,
                             output logic [31:0] result, output bit served);
    int tag;
    int waited;
    ring_packet_t packet;
    packet = '{valid: 1'b1, write: write, done: 1'b0, node: node, address: address, data: value};
    tag = ring_tag_next++;
    ring_send.push_back(packet);
    ring_send_tag.push_back(tag);
    waited = 0;
    served = 1'b0;
    result = 0;
    forever begin
      @(posedge clk_ring);
      #0.01;
      foreach (ring_done_tag[i])
        if (ring_done_tag[i] == tag || ring_done_tag[i] == -tag) begin
          served = ring_done_tag[i] > 0;
          result = ring_done_data[i];
          ring_done_tag.delete(i);
          ring_done_data.delete(i);
          return;
        end
      waited++;
      if (waited > 40) begin
        bench_fail($sformatf("cycle %0d: ring packet to node %0d address 0x%02h never came back", cycle, node, address));
        return;
      end
    end
  endtask

  task automatic ring_write(input int unsigned address, input int unsigned value);
    logic [31:0] result;
    bit served;
    ring_access(1'b1, RING_NODE, address[5:0], value, result, served);
    if (!served) bench_fail($sformatf("ring write of 0x%02h was dropped", address));
  endtask

  task automatic ring_read(input int unsigned address, output logic [31:0] result);
    bit served;
    ring_access(1'b0, RING_NODE, address[5:0], 32'h0, result, served);
    if (!served) bench_fail($sformatf("ring read of 0x%02h was dropped", address));
  endtask

  task automatic ring_expect(input int unsigned address, input logic [31:0] value, input string what);
    logic [31:0] result;
    ring_read(address, result);
    if (result !== value) bench_fail($sformatf("cycle %0d: %s: register 0x%02h reads %h, expected %h", cycle, what, address, result, value));
  endtask

  // STIMULUS BUILDERS

  // Cuts a column into pack beats, sending each length at most lead strings ahead
  function automatic void build_column(int unsigned lengths[$], int lead, int partial_percent, ref in_beat_t target[$]);
    longint starts[$];
    longint total;
    longint position;
    int count;
    int sent;
    int done_index;
    bit first;

    count = lengths.size();
    total = 0;
    foreach (lengths[k]) begin
      starts.push_back(total);
      total += lengths[k];
    end
    position = 0;
    sent = 0;
    done_index = 0;
    first = 1'b1;

    forever begin
      in_beat_t beat;
      longint want;
      longint beat_end;
      int need;
      int send_end;
      int limit_index;

      want = total - position;
      if (want > 32) want = 32;
      if (partial_percent > 0 && random_percent(partial_percent)) want = random_range(0, int'(want));

      // a string may not start before its length is sent, and a beat holds four lengths
      limit_index = sent + 4;
      while (limit_index < count && lengths[limit_index] == 0) limit_index++;
      if (limit_index < count && starts[limit_index] - position < want) want = starts[limit_index] - position;
      beat_end = position + want;

      need = sent;
      for (int k = sent; k < count && k < sent + 4; k++)
        if (lengths[k] > 0 && starts[k] < beat_end) need = k + 1;

      while (done_index < count && (lengths[done_index] == 0 || starts[done_index] + lengths[done_index] <= beat_end) && done_index < need)
        done_index++;

      send_end = need;
      while (send_end < count && send_end < sent + 4) begin
        int pending;
        pending = 0;
        for (int k = done_index; k <= send_end; k++)
          if (lengths[k] > 0 && starts[k] + lengths[k] > beat_end) pending++;
        if (pending > lead) break;
        send_end++;
      end
      if (beat_end == total)
        while (send_end < count && send_end < sent + 4) send_end++;

      beat = '0;
      beat.user[1] = first;
      for (int i = 0; i < send_end - sent; i++) begin
        beat.user[2 + 17 * i] = 1'b1;
        beat.user[3 + 17 * i +: 16] = lengths[sent + i][15:0];
      end
      for (int b = 0; b < want; b++) begin
        beat.data[8 * b +: 8] = 8'(random_next() >> 5);
        beat.keep[b] = 1'b1;
      end
      position = beat_end;
      sent = send_end;
      first = 1'b0;
      beat.last = position == total && sent == count;
      target.push_back(beat);
      if (beat.last) break;
    end
  endfunction

  task automatic queue_column(int unsigned lengths[$], int lead = 2, int partial_percent = 0);
    build_column(lengths, lead, partial_percent, main_queue);
  endtask

  function automatic void build_gather(logic [127:0] views[$], ref in_beat_t target[$]);
    for (int v = 0; v < views.size(); v += 2) begin
      in_beat_t beat;
      beat = '0;
      beat.user[0] = 1'b1;
      beat.data[127:0] = views[v];
      beat.keep = 32'h0000ffff;
      if (v + 1 < views.size()) begin
        beat.data[255:128] = views[v + 1];
        beat.keep = 32'hffffffff;
      end
      beat.last = v + 2 >= views.size();
      target.push_back(beat);
    end
  endfunction

  // In stream order, behind whatever is queued
  task automatic queue_gather(logic [127:0] views[$]);
    build_gather(views, main_queue);
  endtask

  // Between pack beats, as soon as the current beat is taken
  task automatic insert_gather(logic [127:0] views[$]);
    build_gather(views, gather_queue);
  endtask

  function automatic logic [127:0] make_view(int unsigned length, logic [31:0] prefix, int unsigned index, int unsigned offset);
    return {offset, index, prefix, length};
  endfunction

  function automatic int unsigned base_now();
    return model.config_now.index_base;
  endfunction

  // WAITING

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (driver_busy() || !model.idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("cycle %0d: %s not finished after %0d cycles, queued beats %0d, in_tvalid %b in_tready %b, pending:%s",
                             cycle, what, limit, main_queue.size() + gather_queue.size() + priority_beats.size(), in_present,
                             in_tready, model.pending()));
        return;
      end
    end
  endtask

  task automatic wait_queue_below(int beats);
    while (main_queue.size() >= beats) @(posedge clk_core);
  endtask

  task automatic wait_views(int column, int count, int limit, string what);
    int waited;
    waited = 0;
    forever begin
      int seen;
      seen = 0;
      foreach (view_log[i]) if (view_log[i].column == column) seen++;
      if (seen >= count) return;
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("cycle %0d: %s: %0d of %0d views after %0d cycles", cycle, what, seen, count, limit));
        return;
      end
    end
  endtask

  // Until the newest gather batch has left on pl_, whether or not its column is complete
  task automatic wait_batch_output(int limit, string what);
    int waited;
    waited = 0;
    while (driver_busy() || model.batches.size() == 0 || model.input_batch != null ||
           model.offset_position < model.batches.size() || model.data_position < model.batches.size()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("cycle %0d: %s hangs, pending:%s", cycle, what, model.pending()));
        return;
      end
    end
  endtask

  function automatic logic [127:0] find_view(int column, int k);
    foreach (view_log[i]) if (view_log[i].column == column && view_log[i].k == k) return view_log[i].view;
    bench_fail($sformatf("cycle %0d: view %0d of column %0d never left on vw_", cycle, k, column));
    return '0;
  endfunction

  // Payload bytes of a column taken on pl_ so far
  function automatic int payload_bytes(int column);
    int total;
    total = 0;
    foreach (model.columns[c])
      if (model.columns[c].id == column) foreach (model.columns[c].buffers[n]) total += model.columns[c].buffers[n].data.size();
    return total;
  endfunction

  function automatic int buffer_count(int column);
    foreach (model.columns[c]) if (model.columns[c].id == column) return model.columns[c].buffers.size();
    return 0;
  endfunction

  // Buffers of a column whose payload has fully left on pl_
  function automatic index_list_t closed_buffers(int column);
    index_list_t numbers;
    foreach (model.columns[c])
      if (model.columns[c].id == column)
        foreach (model.columns[c].buffers[n])
          if (model.columns[c].buffers[n] != model.columns[c].open_buffer) numbers.push_back(n);
    return numbers;
  endfunction

  function automatic int current_column();
    return model.input_column == null ? -1 : model.input_column.id;
  endfunction

  // MEASUREMENT

  task automatic clear_logs();
    pack_log_cycle.delete();
    pack_log_bytes.delete();
    row_log_cycle.delete();
    row_log_views.delete();
    gather_log_cycle.delete();
    gather_log_views.delete();
    data_log_cycle.delete();
    data_log_bytes.delete();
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

  // RESETS

  // Outputs are judged only once the first reset has reached every register
  task automatic start_up();
    #0.1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (2) @(posedge clk_ring);
    reset_checks = 1'b1;
    repeat (2) @(posedge clk_ring);
    #0.31 rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.29 rst_core_n = 1'b1;
    model.reset_core();
    repeat (3) @(posedge clk_core);
    check_known("after reset");
  endtask

  task automatic check_known(string what);
    if ($isunknown({in_tready, vw_tvalid, pl_tvalid, ring_out_valid, mbist_done, mbist_fail}))
      bench_fail($sformatf("cycle %0d: control output unknown %s", cycle, what));
  endtask

  // Drops the core reset between clock edges, and presents the next column while it is low
  task automatic core_reset_pulse(int length, in_beat_t next_beats[$]);
    @(posedge clk_core);
    #0.37 rst_core_n = 1'b0;
    model.reset_core();
    main_queue.delete();
    gather_queue.delete();
    priority_beats.delete();
    main_batch_open = 1'b0;
    column_seen = 1'b0;
    foreach (next_beats[i]) main_queue.push_back(next_beats[i]);
    replace_presented = 1'b1;
    repeat (length) @(posedge clk_core);
    #0.41 rst_core_n = 1'b1;
    last_activity = cycle;
  endtask

  // LENGTH MIXES

  function automatic void repeat_lengths(ref int unsigned lengths[$], input int unsigned pattern[$], input int times);
    repeat (times) foreach (pattern[i]) lengths.push_back(pattern[i]);
  endfunction

  function automatic int unsigned random_length(int style);
    int unsigned pick;
    pick = random_range(0, 99);
    case (style)
      0: return random_range(0, 8);
      1: return random_range(13, 1024);
      2: begin
        if (pick < 35) return random_range(0, 12);
        if (pick < 70) return random_range(13, 64);
        if (pick < 92) return random_range(65, 600);
        if (pick < 98) return random_range(601, 1024);
        return random_range(1025, 3000);
      end
      default: begin
        if (pick < 20) return 0;
        if (pick < 50) return random_range(1, 12);
        return random_range(13, 40);
      end
    endcase
  endfunction

  // TEST: WORKLOAD

  task automatic test_workload();
    int unsigned lengths[$];
    real phase_bytes[4];
    real phase_views[4];
    real payload_figure;
    longint stalls;
    int column;
    int allowed;
    string names[4];
    names = '{"strings_1024", "lengths_256_0_0_0", "strings_173_200", "short_strings"};

    for (int phase = 0; phase < 4; phase++) begin
      lengths.delete();
      case (phase)
        0: repeat_lengths(lengths, '{1024}, 96);
        1: repeat_lengths(lengths, '{256, 0, 0, 0}, 256);
        2: repeat (340) lengths.push_back(random_percent(50) ? 173 : 200);
        default: repeat (8000) lengths.push_back(random_length(0));
      endcase
      clear_logs();
      logging = 1'b1;
      stalls = in_stall_cycles;
      column = model.column_total;
      queue_column(lengths, 2);
      wait_idle(20000, names[phase]);
      logging = 1'b0;
      stalls = in_stall_cycles - stalls;
      phase_bytes[phase] = log_rate(pack_log_cycle, pack_log_bytes, 64);
      phase_views[phase] = log_rate(row_log_cycle, row_log_views, 64);
      $display("workload phase %s: %0d beats, %0d cycles with in_tready low, %.3f payload bytes per cycle, %.3f views per cycle",
               names[phase], pack_log_cycle.size(), stalls, phase_bytes[phase], phase_views[phase]);

      // one full beat a cycle, less the column's first cycles and a bubble a rollover
      allowed = 10 + buffer_count(column);
      if (stalls > allowed)
        bench_fail($sformatf("workload phase %s: %0d cycles with in_tready low, at most %0d expected for its %0d buffers",
                             names[phase], stalls, allowed, buffer_count(column)));
    end

    payload_figure = phase_bytes[0];
    if (phase_bytes[1] < payload_figure) payload_figure = phase_bytes[1];
    if (phase_bytes[2] < payload_figure) payload_figure = phase_bytes[2];
    $display("FIGURE payload_bytes_per_cycle %.3f", payload_figure);
    $display("FIGURE views_per_cycle %.3f", phase_views[3]);
  endtask

  // TEST: POWER VIRUS

  task automatic test_power_virus();
    longint start;
    int strings;
    int gathered;
    int column;
    in_beat_t beat;

    start = cycle;
    strings = 0;
    gathered = 0;
    column = -1;
    forever begin
      bit finish;
      finish = cycle - start >= 20000;
      // one 1,024-byte string, beats alternating 0x55 and 0xaa
      for (int b = 0; b < 32; b++) begin
        beat = '0;
        beat.user[1] = strings == 0 && b == 0;
        if (b == 0) begin
          beat.user[2] = 1'b1;
          beat.user[18:3] = 16'd1024;
        end
        beat.keep = '1;
        beat.data = {32{b[0] ? 8'haa : 8'h55}};
        beat.last = finish && b == 31;
        main_queue.push_back(beat);
      end
      strings++;
      if (finish) break;
      wait_queue_below(48);
      if (column < 0) column = current_column();

      // gather the newest views, two a batch
      foreach (view_log[i])
        if (view_log[i].column == column && view_log[i].k >= gathered && view_log[i].k % 2 == 0 && i + 1 < view_log.size() &&
            view_log[i + 1].column == column) begin
          insert_gather('{view_log[i].view, view_log[i + 1].view});
          gathered = view_log[i].k + 2;
        end
    end
    wait_idle(20000, "power virus column");
    $display("power virus: %0d strings, %0d gather views, %0d gathered data beats, %0d cycles",
             strings, gathered, data_beats_out, cycle - start);
  endtask

  // TEST: GATHER RATES AND CHECKS

  task automatic test_gather();
    int unsigned lengths[$];
    logic [127:0] views[$];
    logic [127:0] last_view;
    int column;
    int big;
    int unsigned base;
    real view_rate;
    real byte_rate;

    // rate on 16-byte long strings
    lengths.delete();
    repeat_lengths(lengths, '{16}, 256);
    column = model.column_total;
    queue_column(lengths, 2);
    wait_idle(4000, "column of 16-byte strings");
    views.delete();
    for (int k = 0; k < 256; k++) views.push_back(find_view(column, k));
    clear_logs();
    logging = 1'b1;
    queue_gather(views);
    wait_idle(4000, "gather of 16-byte strings");
    logging = 1'b0;
    view_rate = log_rate(gather_log_cycle, gather_log_views, 8);
    $display("FIGURE gather_views_per_cycle %.3f", view_rate);

    // bytes rate on the newest eight of 24 strings of 1,000 bytes
    lengths.delete();
    repeat_lengths(lengths, '{1000}, 24);
    column = model.column_total;
    queue_column(lengths, 2);
    wait_idle(4000, "column of 1,000-byte strings");
    views.delete();
    for (int k = 16; k < 24; k++) views.push_back(find_view(column, k));
    clear_logs();
    logging = 1'b1;
    queue_gather(views);
    wait_idle(4000, "gather of 1,000-byte strings");
    logging = 1'b0;
    byte_rate = log_rate(data_log_cycle, data_log_bytes, 2);
    $display("FIGURE gather_bytes_per_cycle %.3f", byte_rate);

    // indices just past the last one given out, and many reads of one buffer queued in its slice
    pl_ready_percent = 25;
    last_view = find_view(column, 23);
    views.delete();
    for (int n = 0; n < 8; n++)
      views.push_back(make_view(100, last_view[63:32], base_now() + model.columns[column].index_count + n, 0));
    for (int k = 23; k >= 20; k--)
      for (int i = 0; i < 6; i++) begin
        logic [127:0] view;
        view = find_view(column, k);
        views.push_back(view);
        views.push_back(make_view(13 + 90 * i, view[63:32], view[95:64], 7 * i));
      end
    queue_gather(views);
    wait_idle(6000, "gather checks on the 1,000-byte column");
    pl_ready_percent = 100;

    // over 256 buffers, each string in a buffer of its own
    pl_ready_percent = 85;
    vw_ready_percent = 85;
    lengths.delete();
    repeat_lengths(lengths, '{513}, 268);
    big = model.column_total;
    base = base_now();
    queue_column(lengths, 4);
    wait_idle(12000, "column of 268 buffers");
    last_view = find_view(big, 267);

    views.delete();
    for (int k = 0; k < 4; k++) views.push_back(find_view(big, k));
    views.push_back(last_view);
    views.push_back(make_view(513, last_view[63:32], last_view[95:64], last_view[127:96] + 1));
    views.push_back(make_view(514, last_view[63:32], last_view[95:64], last_view[127:96]));
    views.push_back(make_view(20, last_view[63:32], last_view[95:64], 1024));
    views.push_back(make_view(20, last_view[63:32], base + 316, 0));
    views.push_back(make_view(20, last_view[63:32], base + model.columns[big].index_count - 257, 0));
    views.push_back(make_view(20, last_view[63:32], base - 1, 0));
    views.push_back(make_view(2000, 32'h0, 32'h0, 32'h0));
    views.push_back(make_view(7, 32'h4433_2211, 32'hdead_6655, 32'hffff_ffff));
    views.push_back(make_view(0, 32'h0, 32'h0, 32'h0));
    views.push_back(make_view(12, 32'h0403_0201, 32'h0807_0605, 32'h0c0b_0a09));
    // one view of each of the newest 40 buffers: at most 32 slots can still hold them
    for (int k = 228; k < 268; k++) views.push_back(find_view(big, k));
    queue_gather(views);
    wait_idle(8000, "gather checks on the 268-buffer column");

    // views of that column after a new column has started
    lengths.delete();
    repeat_lengths(lengths, '{100, 3, 40}, 6);
    column = model.column_total;
    queue_column(lengths, 2);
    wait_idle(4000, "column after the 268-buffer column");
    views.delete();
    for (int k = 200; k < 204; k++) views.push_back(find_view(big, k));
    views.push_back(find_view(column, 0));
    views.push_back(find_view(column, 2));
    queue_gather(views);
    wait_idle(4000, "gather of an earlier column");
    pl_ready_percent = 100;
    vw_ready_percent = 100;
  endtask

  // TEST: GATHER TIMING

  // Views for every index a first buffer can have, at the given offsets
  function automatic void candidate_views(ref logic [127:0] views[$], input int unsigned length, input logic [31:0] prefix,
                                          input int unsigned offsets[$]);
    foreach (offsets[o])
      for (int n = 0; n < 8; n++) views.push_back(make_view(length, prefix, base_now() + n, offsets[o]));
  endfunction

  task automatic test_gather_timing();
    int unsigned lengths[$];
    in_beat_t beats[$];
    logic [127:0] views[$];
    int column;
    logic [31:0] prefix;
    logic [127:0] target;

    // gather one cycle after the last pack beat of a 20-byte string
    beats.delete();
    build_column('{20}, 0, 0, beats);
    beats[0].last = 1'b0;
    prefix = beats[0].data[31:0];
    foreach (beats[i]) main_queue.push_back(beats[i]);
    views.delete();
    candidate_views(views, 20, prefix, '{0});
    queue_gather(views);
    main_queue.push_back('{data: '0, keep: '0, last: 1'b1, user: '0});
    wait_idle(3000, "gather right behind a 20-byte string");

    // the same for a 256-byte string behind a 100-byte one
    beats.delete();
    build_column('{100, 256}, 0, 0, beats);
    beats[beats.size() - 1].last = 1'b0;
    prefix = beats[3].data[8 * 4 +: 32];
    foreach (beats[i]) main_queue.push_back(beats[i]);
    views.delete();
    candidate_views(views, 256, prefix, '{0, 100});
    queue_gather(views);
    main_queue.push_back('{data: '0, keep: '0, last: 1'b1, user: '0});
    wait_idle(3000, "gather right behind a 256-byte string");

    // newest string of an open slot, with a partial word, and no packing after it
    beats.delete();
    build_column('{5, 6, 100, 20}, 0, 0, beats);
    beats[beats.size() - 1].last = 1'b0;
    prefix = beats[3].data[8 * 15 +: 32];
    foreach (beats[i]) main_queue.push_back(beats[i]);
    views.delete();
    candidate_views(views, 20, prefix, '{0, 100});
    queue_gather(views);
    wait_batch_output(2000, "gather of the newest string of an open slot");
    main_queue.push_back('{data: '0, keep: '0, last: 1'b1, user: '0});
    wait_idle(3000, "column with the open slot");

    // a slot reused while a gather still reads it
    pl_ready_percent = 30;
    lengths.delete();
    repeat_lengths(lengths, '{1000}, 8);
    lengths.push_back(4);
    beats.delete();
    build_column(lengths, 2, 0, beats);
    beats[beats.size() - 1].last = 1'b0;
    column = model.column_total;
    foreach (beats[i]) main_queue.push_back(beats[i]);
    wait_views(column, 8, 4000, "views of eight 1,000-byte strings");
    target = find_view(column, 7);
    queue_gather('{target, target, target, target, target, target, find_view(column, 6)});
    lengths.delete();
    repeat_lengths(lengths, '{1000}, 12);
    beats.delete();
    build_column(lengths, 2, 0, beats);
    beats[0].user[1] = 1'b0;
    foreach (beats[i]) main_queue.push_back(beats[i]);
    wait_idle(8000, "rollovers behind a slow gather");
    pl_ready_percent = 100;

    // a view gathered while its string is still arriving, from a guessed index
    beats.delete();
    build_column('{600, 4, 4, 4}, 0, 0, beats);
    prefix = beats[0].data[31:0];
    views.delete();
    candidate_views(views, 600, prefix, '{0});
    for (int i = 0; i < 10; i++) main_queue.push_back(beats.pop_front());
    queue_gather(views);
    in_gap_percent = 40;
    foreach (beats[i]) main_queue.push_back(beats[i]);
    wait_idle(4000, "gather of a string still arriving");
    in_gap_percent = 0;

    // views taken back as soon as they leave, under backpressure
    vw_ready_percent = 60;
    pl_ready_percent = 60;
    lengths.delete();
    repeat (120) lengths.push_back(random_length(3));
    column = model.column_total;
    queue_column(lengths, 3, 20);
    begin
      int next_k;
      next_k = 0;
      while (next_k < 120) begin
        @(posedge clk_core);
        foreach (view_log[i])
          if (view_log[i].column == column && view_log[i].k == next_k && i + 1 < view_log.size() &&
              view_log[i + 1].column == column) begin
            insert_gather('{view_log[i].view, view_log[i + 1].view});
            next_k += 2;
          end
        if (current_column() == column && model.input_column.input_done && model.input_column.views_done) break;
      end
    end
    wait_idle(6000, "gathers behind their views");
    vw_ready_percent = 100;
    pl_ready_percent = 100;

    // views of a stream that pauses mid-column, taken back before any more packing
    beats.delete();
    build_column('{5, 6, 100, 20}, 0, 0, beats);
    beats[beats.size() - 1].last = 1'b0;
    column = model.column_total;
    foreach (beats[i]) main_queue.push_back(beats[i]);
    wait_views(column, 4, 2000, "views of a paused column");
    queue_gather('{find_view(column, 3), find_view(column, 2)});
    wait_batch_output(2000, "gather of views of a paused column");
    main_queue.push_back('{data: '0, keep: '0, last: 1'b1, user: '0});
    wait_idle(3000, "paused column");
  endtask

  // TEST: SLOTS

  // Views for every index a first buffer can have, one set for each string at offset 0
  function automatic void column_candidates(ref logic [127:0] views[$], input int unsigned lengths[$]);
    foreach (lengths[k])
      for (int n = 0; n < 8; n++) views.push_back(make_view(lengths[k], 32'h0, base_now() + n, 0));
  endfunction

  task automatic test_slots();
    int unsigned lengths[$];
    in_beat_t beats[$];
    logic [127:0] views[$];
    longint accepted;
    longint stalled;
    int held_column;
    int unsigned base;
    int pushed;
    int waited;
    bit gathered[int unsigned];

    // one row over four slices, gathered on every slot
    for (int column = 0; column < 9; column++) begin
      lengths = '{13, 14, 600 + column, 20};
      beats.delete();
      build_column(lengths, 1, 0, beats);
      for (int i = 0; i < 6; i++) main_queue.push_back(beats.pop_front());
      views.delete();
      column_candidates(views, lengths);
      queue_gather(views);
      in_gap_percent = 60;
      foreach (beats[i]) main_queue.push_back(beats[i]);
      wait_idle(4000, "gather of a string still arriving");
      in_gap_percent = 0;
    end

    // every slot of every slice filled while pl_ is held off
    pl_ready_percent = 0;
    cycles(4);
    lengths.delete();
    repeat_lengths(lengths, '{1024}, 40);
    accepted = pack_bytes_in;
    queue_column(lengths, 2);
    stalled = 0;
    while (stalled < 400 && driver_busy()) begin
      @(posedge clk_core);
      stalled = (in_present && !in_tready) ? stalled + 1 : 0;
    end
    accepted = pack_bytes_in - accepted;
    $display("slots: %0d bytes taken with pl_tready low", accepted);
    if (accepted < SLOT_BYTES * SLOT_TOTAL)
      bench_fail($sformatf("only %0d bytes taken with pl_tready low, expected room for %0d buffers of %0d bytes",
                           accepted, SLOT_TOTAL, SLOT_BYTES));
    pl_ready_percent = 100;
    wait_idle(6000, "column behind held payload");

    // The oldest buffer of each slice is drained and gathered while every
    // other slot still waits for pl_, so the next string in that slice can
    // only have the gathered slot once the gather has read its last word.
    pl_ready_percent = 0;
    cycles(4);
    lengths.delete();
    repeat_lengths(lengths, '{1000}, 4 * (8 + 12));
    beats.delete();
    build_column(lengths, 2, 0, beats);
    held_column = model.column_total;
    base = base_now();
    pushed = 0;
    while (pushed < 8 * 4000) begin
      pushed += count_ones(beats[0].keep);
      main_queue.push_back(beats.pop_front());
    end
    while (driver_busy()) @(posedge clk_core);
    cycles(20);
    gathered.delete();
    for (int round = 0; round < 12; round++) begin
      index_list_t drained;

      // drain four more buffers
      pl_ready_percent = 100;
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
        drained = closed_buffers(held_column);
      end while ((drained.size() < 4 * (round + 1) || model.data_position < model.batches.size()) && waited < 3000);
      if (waited >= 3000)
        bench_fail($sformatf("cycle %0d: column %0d drained only %0d buffers in round %0d", cycle, held_column, drained.size(), round));
      pl_ready_percent = 0;
      cycles(2);

      // gather them, then the next row
      views.delete();
      foreach (drained[i])
        if (!gathered.exists(drained[i])) begin
          gathered[drained[i]] = 1;
          foreach (view_log[v])
            if (view_log[v].column == held_column && view_log[v].view[31:0] > SHORT_BYTES && view_log[v].view[95:64] == base + drained[i])
              views.push_back(view_log[v].view);
        end
      if (views.size() > 0) insert_gather(views);
      while (pushed < (9 + round) * 4000 && beats.size() > 0) begin
        pushed += count_ones(beats[0].keep);
        main_queue.push_back(beats.pop_front());
      end
      cycles(60);
    end
    pl_ready_percent = 100;
    foreach (beats[i]) main_queue.push_back(beats[i]);
    wait_idle(8000, "column with gathers holding drained slots");

    // Rows of 520-byte strings, one to each slice and each in a buffer of
    // its own. Slots are taken in turn, so a slice holds its last eight rows,
    // and once the closed buffers have drained the oldest of them sits in
    // the next free slot. Its view must be read, and the view of the row
    // before, whose slot the newest row took, must be flagged.
    lengths.delete();
    repeat_lengths(lengths, '{520}, 4 * 16);
    beats.delete();
    build_column(lengths, 2, 0, beats);
    held_column = model.column_total;
    pushed = 0;
    for (int row = 0; row < 16; row++) begin
      while (pushed < 4 * 520 * (row + 1)) begin
        pushed += count_ones(beats[0].keep);
        main_queue.push_back(beats.pop_front());
      end
      if (row < 8) continue;
      wait_views(held_column, 4 * (row + 1), 2000, $sformatf("views of row %0d", row));
      waited = 0;
      while (payload_bytes(held_column) < 4 * 520 * row && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 2000)
        bench_fail($sformatf("cycle %0d: rows before row %0d not drained while the input paused", cycle, row));
      views.delete();
      for (int k = 4 * (row - 8); k < 4 * (row - 6); k++) views.push_back(find_view(held_column, k));
      insert_gather(views);
      wait_batch_output(2000, $sformatf("gather of rows %0d and %0d", row - 8, row - 7));
      foreach (views[v])
        if (model.batches[model.batches.size() - 1].flags[v] !== (v < 4))
          bench_fail($sformatf("cycle %0d: view of row %0d flagged %0b after row %0d, expected %0b", cycle, row - 8 + v / 4,
                               model.batches[model.batches.size() - 1].flags[v], row, v < 4));
    end
    foreach (beats[i]) main_queue.push_back(beats[i]);
    wait_idle(4000, "column of rows paused after each row");
  endtask

  // TEST: RESETS

  task automatic test_resets();
    int unsigned lengths[$];
    in_beat_t beats[$];
    logic [31:0] value;
    int column;

    vw_ready_percent = 70;
    pl_ready_percent = 70;

    // core reset after one write
    lengths.delete();
    repeat (200) lengths.push_back(random_length(2));
    queue_column(lengths, 4);
    cycles(300);
    ring_write(2, 200);
    vw_ready_percent = 0;
    pl_ready_percent = 0;
    cycles(20);
    lengths.delete();
    repeat (60) lengths.push_back(random_length(2));
    beats.delete();
    build_column(lengths, 4, 0, beats);
    core_reset_pulse(3, beats);
    vw_ready_percent = 70;
    pl_ready_percent = 70;
    wait_idle(6000, "column after a core reset");
    cycles(400);
    ring_expect(4, {16'(model.strings_rejected), 16'd1}, "STATUS after a core reset");

    // core reset after two writes
    lengths.delete();
    repeat (200) lengths.push_back(random_length(2));
    queue_column(lengths, 4);
    cycles(200);
    ring_write(2, 100);
    ring_write(3, 32'h0001_0000);
    cycles(37);
    lengths.delete();
    repeat (60) lengths.push_back(random_length(2));
    beats.delete();
    build_column(lengths, 4, 0, beats);
    core_reset_pulse(2, beats);
    wait_idle(6000, "column after a core reset and two writes");

    // ring reset in the middle of a column
    lengths.delete();
    repeat (160) lengths.push_back(random_length(2));
    column = model.column_total;
    queue_column(lengths, 4);
    cycles(150);
    @(posedge clk_ring);
    #1.13 rst_ring_n = 1'b0;
    repeat (3) @(posedge clk_ring);
    #2.21 rst_ring_n = 1'b1;
    begin
      logic [31:0] result;
      bit served;
      ring_access(1'b0, RING_NODE, 6'd0, 32'h0, result, served);
      if (served && result !== ID_VALUE) bench_fail($sformatf("ID read in the first ring cycle after release gave %h", result));
      if (!served) $display("ring read in the first cycle after release was dropped");
    end
    lengths.delete();
    repeat (60) lengths.push_back(random_length(2));
    queue_column(lengths, 4);
    ring_expect(2, 32'h400, "MAX_LENGTH after a ring reset");
    ring_expect(3, 32'h0, "INDEX_BASE after a ring reset");
    ring_expect(1, 32'h1, "CTRL after a ring reset");
    wait_idle(8000, "columns across a ring reset");

    // ring reset between columns, the next column offered at the release
    ring_write(2, 100);
    cycles(200);
    @(posedge clk_ring);
    #0.77 rst_ring_n = 1'b0;
    repeat (2) @(posedge clk_ring);
    #3.03 rst_ring_n = 1'b1;
    lengths.delete();
    repeat (40) lengths.push_back(random_range(60, 400));
    queue_column(lengths, 4);
    wait_idle(4000, "column offered at a ring release");

    // core reset with outputs stalled
    lengths.delete();
    repeat (300) lengths.push_back(random_length(3));
    queue_column(lengths, 8, 10);
    cycles(120);
    vw_ready_percent = 0;
    pl_ready_percent = 0;
    cycles(30);
    ring_write(3, 32'hffff_fff8);
    beats.delete();
    build_column('{13, 0, 1024, 12, 40}, 2, 0, beats);
    core_reset_pulse(2, beats);
    vw_ready_percent = 80;
    pl_ready_percent = 80;
    wait_idle(6000, "column after the last core reset");
    cycles(400);
    ring_read(4, value);
    if (value[15:0] !== 16'd1) bench_fail($sformatf("STATUS columns %0d after a core reset and one column", value[15:0]));
    vw_ready_percent = 100;
    pl_ready_percent = 100;
  endtask

  // TEST: ROLLOVER

  task automatic test_rollover();
    int unsigned lengths[$];
    in_beat_t beats[$];
    int column;
    int sent;
    int waited;

    // four slices rolling over together, and 13 then 1,012 bytes
    lengths.delete();
    repeat_lengths(lengths, '{1012, 1012, 1012, 1012, 13, 13, 13, 13}, 6);
    repeat_lengths(lengths, '{13, 1012}, 8);
    queue_column(lengths, 8);
    wait_idle(10000, "rollover column");

    // slots left under 256 bytes of room close while the input pauses
    lengths.delete();
    repeat_lengths(lengths, '{800}, 4);
    repeat_lengths(lengths, '{100, 13, 5, 40}, 3);
    beats.delete();
    build_column(lengths, 2, 0, beats);
    column = model.column_total;
    sent = 0;
    while (sent < 3200) begin
      sent += count_ones(beats[0].keep);
      main_queue.push_back(beats.pop_front());
    end
    while (driver_busy()) @(posedge clk_core);
    waited = 0;
    while (payload_bytes(column) + 31 < 3200 && waited < 600) begin
      @(posedge clk_core);
      waited++;
    end
    if (payload_bytes(column) + 31 < 3200)
      bench_fail($sformatf("cycle %0d: %0d payload bytes of column %0d left in %0d cycles of paused input, expected the 3,200 bytes of four closed slots",
                           cycle, payload_bytes(column), column, waited));
    foreach (beats[i]) main_queue.push_back(beats[i]);
    wait_idle(4000, "column paused after four full slots");

    // two adjacent columns, the first ending in rollovers
    lengths.delete();
    repeat_lengths(lengths, '{1000, 500, 30}, 3);
    repeat_lengths(lengths, '{1000}, 5);
    queue_column(lengths, 2);
    lengths.delete();
    repeat_lengths(lengths, '{700, 13, 13, 13, 5, 400}, 2);
    queue_column(lengths, 2);
    wait_idle(6000, "adjacent columns");

    // small buffers packed several to a payload beat
    lengths.delete();
    repeat_lengths(lengths, '{1012, 1012, 1012, 1012, 13, 13, 13, 13, 1012, 1012, 1012, 1012, 14, 15, 13, 16}, 2);
    queue_column(lengths, 16);
    wait_idle(8000, "small buffers");

    // empty columns and columns without buffers
    queue_column('{}, 0);
    queue_column('{0, 0, 0, 0, 0}, 0);
    queue_column('{3, 12, 0, 7}, 0);
    queue_column('{13}, 0);
    queue_column('{13, 13, 13, 13}, 0);
    queue_column('{14, 13, 20, 13, 1, 15}, 0);
    queue_column('{13, 13, 13}, 0);
    queue_column('{13, 0, 13, 0, 13}, 4);
    queue_column('{13, 13, 13, 13, 13, 13}, 0);
    queue_column('{13, 13, 13, 13, 13, 13, 13, 13}, 0);
    wait_idle(2000, "empty columns");

    // Over 512 buffers in one column, so that drained buffers carry index
    // bit 9. Every row opens a buffer in each slice.
    lengths.delete();
    repeat_lengths(lengths, '{1012, 1012, 1012, 1012, 13, 13, 13, 13}, 68);
    column = model.column_total;
    queue_column(lengths, 8);
    wait_idle(12000, "column of over 512 buffers");
    if (buffer_count(column) < 520)
      bench_fail($sformatf("column %0d carried %0d buffers, expected over 512", column, buffer_count(column)));

    $display("rollover: beats with 2 starts %0d, with 3 starts %0d, buffer lists of 0..8 entries %p",
             model.starts_per_beat[2], model.starts_per_beat[3], model.empty_list_sizes);
    if (model.starts_per_beat[2] == 0 || model.starts_per_beat[3] == 0)
      bench_fail("rollover run produced no payload beat with two and three buffer starts");
  endtask

  // TEST: PACING

  task automatic test_pacing();
    int unsigned lengths[$];

    vw_ready_percent = 75;
    pl_ready_percent = 75;

    // longest lead on long strings
    lengths.delete();
    repeat (40) lengths.push_back(random_range(900, 1024));
    queue_column(lengths, 16);
    wait_idle(6000, "column at lead 16");
    if (model.max_lead != 16) bench_fail($sformatf("largest length lead was %0d, expected 16", model.max_lead));

    // longest lead on short and empty strings
    lengths.delete();
    repeat (600) lengths.push_back(random_length(3));
    queue_column(lengths, 16, 15);
    wait_idle(6000, "short column at lead 16");

    // zero lead with partial and empty beats
    model.max_lead = 0;
    lengths.delete();
    repeat (300) lengths.push_back(random_length(2));
    queue_column(lengths, 0, 30);
    wait_idle(8000, "column at lead 0");
    if (model.max_lead > 1) bench_fail($sformatf("zero-lead column reached a lead of %0d", model.max_lead));

    // rejected strings longer than a buffer, and empty strings at both ends
    lengths.delete();
    lengths = '{0, 0, 5000, 0, 1025, 13, 1024, 0, 0, 0, 0, 0, 0};
    queue_column(lengths, 3, 10);
    wait_idle(4000, "column with rejected strings");

    // input gaps under the same rules
    in_gap_percent = 30;
    lengths.delete();
    repeat (200) lengths.push_back(random_length(2));
    queue_column(lengths, 9, 10);
    wait_idle(8000, "column with input gaps");
    in_gap_percent = 0;
    vw_ready_percent = 100;
    pl_ready_percent = 100;
  endtask

  // TEST: RING

  task automatic test_ring();
    logic [31:0] value;
    bit served;
    int unsigned lengths[$];

    // reset values
    ring_expect(0, ID_VALUE, "ID");
    ring_expect(1, 32'h1, "CTRL");
    ring_expect(2, 32'h400, "MAX_LENGTH");
    ring_expect(3, 32'h0, "INDEX_BASE");
    ring_expect(4, 32'h0, "STATUS");
    ring_expect(5, 32'h0, "GATHER_STATUS");
    ring_expect(6, 32'h0, "MBIST_STATUS");
    ring_expect(7, 32'h0, "unused 0x07");
    ring_expect(63, 32'h0, "unused 0x3f");

    // writes, read-only and unused addresses
    ring_write(2, 32'h1234);
    ring_expect(2, 32'h1234, "MAX_LENGTH written");
    ring_write(3, 32'hdead_beef);
    ring_expect(3, 32'hdead_beef, "INDEX_BASE written");
    ring_write(0, 32'h1111_1111);
    ring_write(4, 32'h2222_2222);
    ring_write(5, 32'h3333_3333);
    ring_write(6, 32'h3);
    ring_write(9, 32'h4444_4444);
    ring_expect(0, ID_VALUE, "ID after a write");
    ring_expect(4, 32'h0, "STATUS after a write");
    ring_expect(5, 32'h0, "GATHER_STATUS after a write");
    ring_expect(6, 32'h0, "MBIST_STATUS after a write");
    ring_expect(9, 32'h0, "unused 0x09 after a write");
    ring_write(1, 32'h3);
    ring_expect(1, 32'h3, "CTRL with MBIST_START and mbist_en low");
    ring_write(1, 32'h1);

    // packets for other nodes and packets already served
    ring_access(1'b1, 4'd5, 6'd2, 32'h77, value, served);
    ring_access(1'b0, 4'd15, 6'd0, 32'h55, value, served);
    ring_send.push_back('{valid: 1'b1, write: 1'b1, done: 1'b1, node: RING_NODE, address: 6'd2, data: 32'h99});
    ring_send_tag.push_back(0);
    ring_send.push_back('{valid: 1'b1, write: 1'b0, done: 1'b1, node: RING_NODE, address: 6'd0, data: 32'h66});
    ring_send_tag.push_back(0);
    ring_expect(2, 32'h1234, "MAX_LENGTH after packets for others");

    // limits: 0x1234 is clipped to 1,024, 5 is raised to 12
    lengths = '{1024, 1025, 12, 13, 700};
    queue_column(lengths, 2);
    wait_idle(3000, "column at MAX_LENGTH 0x1234");
    ring_write(2, 5);
    ring_write(3, 32'hffff_fffc);
    cycles(200);
    lengths = '{12, 13, 0, 40, 3000, 1, 14};
    queue_column(lengths, 2);
    wait_idle(3000, "column at MAX_LENGTH 5");
    ring_write(2, 40);
    cycles(200);
    lengths.delete();
    repeat_lengths(lengths, '{30, 40, 41, 100, 12, 39}, 30);
    queue_column(lengths, 2);
    wait_idle(4000, "column at MAX_LENGTH 40");
    insert_gather('{make_view(41, 0, 0, 0), make_view(30, 0, base_now(), 0), make_view(40, 0, base_now() + 300, 0)});
    wait_idle(2000, "gather at MAX_LENGTH 40");

    // ENABLE low holds a new column back
    ring_write(1, 32'h0);
    cycles(200);
    queue_column('{20, 20}, 2);
    cycles(400);
    ring_write(1, 32'h1);
    wait_idle(2000, "column after ENABLE returned to 1");

    // status counters
    ring_write(2, 32'h400);
    ring_write(3, 32'h0);
    cycles(400);
    ring_read(4, value);
    if (value[15:0] !== 16'(model.columns_completed) || value[31:16] !== 16'(model.strings_rejected))
      bench_fail($sformatf("STATUS %h, expected %0d columns and %0d rejected", value, model.columns_completed, model.strings_rejected));
    ring_read(5, value);
    if (value[31:16] !== 16'(model.gather_flagged) ||
        (value[15:0] !== 16'(model.gather_views) && value[15:0] !== 16'(model.gather_views - model.gather_flagged)))
      bench_fail($sformatf("GATHER_STATUS %h, expected %0d views of which %0d flagged", value, model.gather_views, model.gather_flagged));

    // back to back packets
    for (int i = 0; i < 6; i++) begin
      ring_send.push_back('{valid: 1'b1, write: 1'b0, done: 1'b0, node: RING_NODE, address: 6'(i), data: 32'h0});
      ring_send_tag.push_back(0);
    end
    repeat (12) @(posedge clk_ring);
    $display("ring: %0d packets checked", ring_packets_checked);
  endtask

  // TEST: MEMORY BIST

  task automatic run_mbist(output int waited);
    ring_write(1, 32'h3);
    waited = 0;
    while (mbist_done !== 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (vw_tvalid || pl_tvalid) bench_fail($sformatf("cycle %0d: output valid in memory BIST mode", cycle));
      if (waited > 4200) begin
        bench_fail($sformatf("mbist_done not set %0d cycles after MBIST_START", waited));
        return;
      end
    end
  endtask

  task automatic test_mbist();
    in_beat_t held_start;
    string macros[$];
    int unsigned depths[$];
    int unsigned widths[$];
    int waited;
    longint beats_before;

    beats_before = pack_beats_in;
    held_start = '{data: '0, keep: '0, last: 1'b1, user: 70'b10};
    main_queue.push_back(held_start);
    run_mbist(waited);
    $display("memory BIST done after %0d cycles, fail %b", waited, mbist_fail);
    if (mbist_fail !== 1'b0) bench_fail("memory BIST reports a fault");
    if (pack_beats_in != beats_before) bench_fail("in_ accepted a beat in memory BIST mode");
    cycles(50);
    ring_expect(6, 32'h1, "MBIST_STATUS");
    ring_write(1, 32'h1);
    cycles(20);
    if (mbist_done !== 1'b1) bench_fail("mbist_done fell before mbist_en");

    // a stuck-at cell in one macro of each controller, one run each
    for (int slice = 0; slice < 4; slice++) begin
      macros.push_back($sformatf("u_slice%0d.g_bank_macro[%0d]", slice, slice));
      depths.push_back(256);
      widths.push_back(64);
      macros.push_back($sformatf("u_slice%0d.g_view_file[%0d]", slice, slice % 2));
      depths.push_back(64);
      widths.push_back(64);
    end
    macros.push_back($sformatf("u_reorder.g_slice[%0d].g_half[%0d]", random_range(0, 3), random_range(0, 1)));
    depths.push_back(128);
    widths.push_back(64);
    macros.push_back("u_table.u_table");
    depths.push_back(256);
    widths.push_back(34);

    foreach (macros[m]) begin
      stuck_macro = macros[m];
      stuck_address = random_range(0, depths[m] - 1);
      stuck_bit = random_range(0, widths[m] - 1);
      stuck_value = random_percent(50);
      core_reset_pulse(3, '{held_start});
      cycles(10);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) bench_fail("mbist_done or mbist_fail held after a core reset");
      run_mbist(waited);
      if (mbist_fail !== 1'b1)
        bench_fail($sformatf("memory BIST missed bit %0d of word %0d stuck at %0d in %s", stuck_bit, stuck_address, stuck_value, stuck_macro));
      cycles(50);
      ring_expect(6, 32'h3, $sformatf("MBIST_STATUS with a stuck-at cell in %s", stuck_macro));
      ring_write(1, 32'h1);
    end
    stuck_macro = "";
    $display("memory BIST: %0d runs with a stuck-at cell", macros.size());
    if (pack_beats_in != beats_before) bench_fail("in_ accepted a beat in memory BIST mode");

    mbist_en = 1'b0;
    cycles(20);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) bench_fail("mbist_done or mbist_fail held after mbist_en fell");
    core_reset_pulse(3, '{});
    queue_column('{30, 2, 500, 0, 77}, 2);
    wait_idle(3000, "column after memory BIST");

    // scan test mode takes the reset pins straight to the registers
    test_mode = 1'b1;
    @(posedge clk_ring);
    #1.9 rst_ring_n = 1'b0;
    repeat (2) @(posedge clk_ring);
    #2.7 rst_ring_n = 1'b1;
    core_reset_pulse(2, '{});
    queue_column('{41, 3, 900, 13}, 2);
    wait_idle(3000, "column in scan test mode");
    test_mode = 1'b0;
  endtask

  // TEST: RANDOM

  task automatic test_random();
    int unsigned lengths[$];
    int columns;
    int column;

    columns = 0;
    while (cycle < 8000) begin
      int style;
      int count;
      int gathered;
      style = random_range(0, 3);
      count = random_range(1, style == 1 ? 40 : 160);
      lengths.delete();
      repeat (count) lengths.push_back(random_length(style));
      if (random_percent(8)) lengths.delete();

      vw_ready_percent = random_percent(50) ? 100 : random_range(30, 95);
      pl_ready_percent = random_percent(50) ? 100 : random_range(30, 95);
      in_gap_percent = random_percent(60) ? 0 : random_range(5, 40);

      column = model.column_total;
      queue_column(lengths, random_range(0, 16), random_percent(40) ? random_range(5, 40) : 0);
      columns++;

      // gather views as they leave, some of them spoiled
      gathered = 0;
      while (driver_busy() || (current_column() == column && !model.input_column.checked)) begin
        @(posedge clk_core);
        if (gathered < lengths.size() && random_percent(3)) begin
          logic [127:0] views[$];
          foreach (view_log[i])
            if (view_log[i].column == column && view_log[i].k >= gathered && views.size() < 5) begin
              logic [127:0] view;
              view = view_log[i].view;
              case (random_range(0, 9))
                0: view[95:64] = view[95:64] + random_range(1, 400);
                1: view[127:96] = view[127:96] + random_range(1, 40);
                2: view[31:0] = view[31:0] + random_range(1, 40);
                default: ;
              endcase
              views.push_back(view);
              gathered = view_log[i].k + 1;
            end
          if (views.size() > 0) insert_gather(views);
        end
        if (cycle > cycle_limit - 100) break;
      end
      wait_idle(10000, $sformatf("random column %0d", column));

      // occasionally a new limit or base for the next column
      if (random_percent(25)) begin
        ring_write(2, random_percent(50) ? 32'h400 : random_range(8, 1100));
        ring_write(3, random_next());
      end
    end
    $display("random: %0d columns", columns);
  endtask

  // TEST: PARTIAL WORD

  // Long strings that end one byte into a word, each the first of its
  // buffer, gathered while the input pauses. The last byte is still in the
  // packer's word buffer, so it must be written before the view is read.
  // Every slot is filled first, so a word read too early holds other bytes.
  task automatic test_partial_word();
    int unsigned lengths[$];
    in_beat_t beats[$];
    logic [127:0] views[$];
    int column;

    lengths.delete();
    repeat_lengths(lengths, '{1024}, 40);
    queue_column(lengths, 2);
    wait_idle(6000, "column over every slot");

    for (int round = 0; round < 4; round++) begin
      lengths.delete();
      for (int i = 0; i < 4; i++) lengths.push_back(17 + 16 * (4 * round + i));
      beats.delete();
      build_column(lengths, 0, 0, beats);
      beats[beats.size() - 1].last = 1'b0;
      column = model.column_total;
      foreach (beats[i]) main_queue.push_back(beats[i]);
      wait_views(column, 4, 2000, $sformatf("views of round %0d", round));
      views.delete();
      for (int k = 0; k < 4; k++) views.push_back(find_view(column, k));
      queue_gather(views);
      wait_batch_output(2000, $sformatf("gather of round %0d", round));
      foreach (views[v])
        if (model.batches[model.batches.size() - 1].flags[v] !== 1'b0)
          bench_fail($sformatf("cycle %0d: view of %0d bytes flagged in round %0d", cycle, lengths[v], round));
      main_queue.push_back('{data: '0, keep: '0, last: 1'b1, user: '0});
      wait_idle(3000, $sformatf("column of round %0d", round));
    end
  endtask

  // TEST: LONG COLUMN

  // Over 4,088 buffers in one column, so that the unused spares of its
  // buffer list lie on both sides of n = 4,096 and differ in n bit 12.
  // Every group of eight strings opens a buffer in each slice for its
  // long string and one for its short one, and a last row adds four.
  task automatic test_long_column();
    int unsigned lengths[$];
    int column;
    int buffers;

    lengths.delete();
    repeat_lengths(lengths, '{1012, 1012, 1012, 1012, 13, 13, 13, 13}, 511);
    repeat_lengths(lengths, '{1012, 1012, 1012, 1012}, 1);
    column = model.column_total;
    queue_column(lengths, 8);
    wait_idle(80000, "column of over 4,088 buffers");
    buffers = buffer_count(column);
    $display("long column: %0d buffers, unused spares %p", buffers, model.columns[column].empty_list);
    if (buffers < 4089 || buffers > 4095)
      bench_fail($sformatf("column %0d carried %0d buffers, expected 4,089 to 4,095", column, buffers));
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    verbose = $test$plusargs("verbose");
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    model = new();
    model.error_limit = error_limit;

    case (test_name)
      "workload": cycle_limit = 25000;
      "power_virus": cycle_limit = 30000;
      "gather": cycle_limit = 26000;
      "gather_timing": cycle_limit = 14000;
      "slots": cycle_limit = 20000;
      "resets": cycle_limit = 14000;
      "rollover": cycle_limit = 24000;
      "pacing": cycle_limit = 16000;
      "ring": cycle_limit = 12000;
      "mbist": cycle_limit = 40000;
      "random": cycle_limit = 16000;
      "partial_word": cycle_limit = 12000;
      "long_column": cycle_limit = 90000;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $fatal(1, "unknown test %s", test_name);
      end
    endcase

    mbist_en = test_name == "mbist";
    start_up();

    case (test_name)
      "workload": test_workload();
      "power_virus": test_power_virus();
      "gather": test_gather();
      "gather_timing": test_gather_timing();
      "slots": test_slots();
      "resets": test_resets();
      "rollover": test_rollover();
      "pacing": test_pacing();
      "ring": test_ring();
      "mbist": test_mbist();
      "partial_word": test_partial_word();
      "long_column": test_long_column();
      default: test_random();
    endcase

    wait_idle(4000, "end of run");
    model.finish();
    check_known("at the end");
    model.report();
    $display("run %s: %0d core cycles, %0d pack beats, %0d gather views, %0d views in %0d rows, %0d payload beats",
             test_name, cycle, pack_beats_in, gather_views_in, views_out, rows_out, payload_out);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", model.errors, model.first_error);
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
