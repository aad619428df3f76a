// Directed testbench for the sustained pack and gather rates.

// MACRO MODELS
`include "models/fakeram_256x64.v"
`include "models/fakeregfile_64x64.v"
`include "models/fakeregfile_128x64.v"
`include "models/fakeram7_256x34.v"

module rates_tb;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [69:0]  user;
  } in_beat_t;

  typedef logic [7:0] bytes_t[$];
  typedef int unsigned words_t[$];
  typedef bit flags_t[$];
  typedef logic [127:0] views_t[$];
  typedef int unsigned lengths_t[$];

`ifdef SVB_STAGE_ENTRIES
  localparam int STAGE_ENTRIES = `SVB_STAGE_ENTRIES;
`else
  localparam int STAGE_ENTRIES = 4;
`endif

  localparam int SETTLE_CYCLES = 10;  // spare indices arrive within these
  localparam real BATCH_VIEW_FLOOR = 0.9;
  localparam real MIDDLE_VIEW_FLOOR = 0.99;
  localparam int MIX_SEEDS = 6;       // columns of each random mix
  localparam longint unsigned SEED_STEP = 64'h1_0000_0000;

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

  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_done;
  logic [3:0]   ring_out_node;
  logic [5:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [71:0]  scan_out;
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
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_done   (1'b0),
    .ring_in_node   (4'd0),
    .ring_in_addr   (6'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (72'd0),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // CLOCKS

  initial forever begin
    #0.471 clk_core = 1'b1;
    #0.472 clk_core = 1'b0;
  end

  initial begin
    #1.317;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // ERRORS

  int    error_count = 0;
  string current_case = "start-up";
  string case_reason[string];
  int    case_errors[string];
  longint cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (!case_reason.exists(current_case)) begin
      case_reason[current_case] = message;
      case_errors[current_case] = 0;
    end
    case_errors[current_case]++;
    if (error_count <= 40) $display("ERROR cycle %0d [%s]: %s", cycle, current_case, message);
  endfunction

  // RANDOM LENGTHS

  longint unsigned random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16] % limit;
  endfunction

  function automatic lengths_t fixed_lengths(int count, int unsigned length);
    lengths_t lengths;
    repeat (count) lengths.push_back(length);
    return lengths;
  endfunction

  function automatic lengths_t random_lengths(longint unsigned seed, int count, int unsigned shortest, int unsigned longest);
    lengths_t lengths;
    random_state = seed;
    repeat (count) lengths.push_back(shortest + random_below(longest - shortest + 1));
    return lengths;
  endfunction

  // Every byte depends on the column, the string and its position
  function automatic logic [7:0] string_byte(int column, int k, int i);
    int unsigned mix;
    mix = (column * 32'h9e37_79b9) ^ (k * 32'h85eb_ca6b) ^ (i * 32'hc2b2_ae35);
    mix ^= mix >> 15;
    mix *= 32'h2c1b_3c6d;
    mix ^= mix >> 12;
    return mix[7:0];
  endfunction

  // STIMULUS

  // Each length goes in the beat that holds its string's first byte. Where
  // more than four strings start in one beat, the earliest lengths move to
  // the beat before, which the pacing rule allows.
  function automatic void build_column(int column, lengths_t lengths, ref in_beat_t beats[$]);
    bytes_t stream;
    int home[$];
    int beat_count;
    int beat;
    int used;

    foreach (lengths[k]) begin
      home.push_back(stream.size() / 32);
      for (int i = 0; i < lengths[k]; i++) stream.push_back(string_byte(column, k, i));
    end
    beat_count = stream.size() == 0 ? 1 : (stream.size() + 31) / 32;

    beat = beat_count - 1;
    used = 0;
    for (int k = lengths.size() - 1; k >= 0; k--) begin
      if (home[k] < beat) begin
        beat = home[k];
        used = 0;
      end
      if (used == 4) begin
        beat--;
        used = 0;
      end
      home[k] = beat;
      used++;
    end
    if (beat < 0) fail("bench error: too many lengths for the column's beats");

    beats.delete();
    for (int b = 0; b < beat_count; b++) begin
      in_beat_t next;
      next = '0;
      next.user[1] = b == 0;
      for (int i = 0; i < 32 && 32 * b + i < stream.size(); i++) begin
        next.data[8 * i +: 8] = stream[32 * b + i];
        next.keep[i] = 1'b1;
      end
      next.last = b == beat_count - 1;
      beats.push_back(next);
    end
    used = 0;
    foreach (lengths[k]) begin
      if (home[k] < 0) continue;
      used = k > 0 && home[k - 1] == home[k] ? used + 1 : 0;
      beats[home[k]].user[2 + 17 * used] = 1'b1;
      beats[home[k]].user[3 + 17 * used +: 16] = lengths[k][15:0];
    end
  endfunction

  // Beats of the next 32 bytes of the column, except that a beat that would
  // hold the first byte of a fifth string ends just before that byte. Each
  // length goes in the beat that holds its string's first byte, an empty
  // string's in the beat that holds the next non-empty string's first byte
  // (the last beat for empty strings at the column's end).
  function automatic void build_split_column(int column, lengths_t lengths, ref in_beat_t beats[$]);
    in_beat_t next;
    int bytes;
    int fields;
    int empty;

    beats.delete();
    next = '0;
    next.user[1] = 1'b1;
    bytes = 0;
    fields = 0;
    empty = 0;
    foreach (lengths[k]) begin
      if (lengths[k] == 0) begin
        empty++;
        continue;
      end
      if (bytes == 32 || (bytes > 0 && fields + empty + 1 > 4)) begin
        beats.push_back(next);
        next = '0;
        bytes = 0;
        fields = 0;
      end
      if (fields + empty + 1 > 4) fail("bench error: more than four lengths for one beat");
      repeat (empty + 1) begin
        next.user[2 + 17 * fields] = 1'b1;
        fields++;
      end
      next.user[3 + 17 * (fields - 1) +: 16] = lengths[k][15:0];
      empty = 0;
      for (int i = 0; i < lengths[k]; i++) begin
        if (bytes == 32) begin
          beats.push_back(next);
          next = '0;
          bytes = 0;
          fields = 0;
        end
        next.data[8 * bytes +: 8] = string_byte(column, k, i);
        next.keep[bytes] = 1'b1;
        bytes++;
      end
    end
    if (fields + empty > 4) begin
      beats.push_back(next);
      next = '0;
      fields = 0;
    end
    repeat (empty) begin
      next.user[2 + 17 * fields] = 1'b1;
      fields++;
    end
    next.last = 1'b1;
    beats.push_back(next);
  endfunction

  // Four lengths a beat, each beat carrying exactly those strings' bytes
  function automatic void build_quads(int column, lengths_t lengths, ref in_beat_t beats[$]);
    beats.delete();
    for (int k = 0; k < lengths.size(); k += 4) begin
      in_beat_t next;
      int position;
      next = '0;
      next.user[1] = k == 0;
      position = 0;
      for (int f = 0; f < 4 && k + f < lengths.size(); f++) begin
        next.user[2 + 17 * f] = 1'b1;
        next.user[3 + 17 * f +: 16] = lengths[k + f][15:0];
        for (int i = 0; i < lengths[k + f]; i++) begin
          next.data[8 * position +: 8] = string_byte(column, k + f, i);
          next.keep[position] = 1'b1;
          position++;
        end
      end
      next.last = k + 4 >= lengths.size();
      beats.push_back(next);
    end
  endfunction

  function automatic void build_gather(views_t views, ref in_beat_t beats[$]);
    beats.delete();
    for (int v = 0; v < views.size(); v += 2) begin
      in_beat_t next;
      next = '0;
      next.user[0] = 1'b1;
      next.data[127:0] = views[v];
      next.keep = 32'h0000_ffff;
      if (v + 1 < views.size()) begin
        next.data[255:128] = views[v + 1];
        next.keep = 32'hffff_ffff;
      end
      next.last = v + 2 >= views.size();
      beats.push_back(next);
    end
  endfunction

  // BENCH STATE

  in_beat_t input_queue[$];
  bit       in_present = 1'b0;
  in_beat_t presented = '0;
  bit       checks_on = 1'b0;

  assign in_tvalid = in_present;
  assign in_tdata = presented.data;
  assign in_tkeep = presented.keep;
  assign in_tlast = presented.last;
  assign in_tuser = presented.user;

  // current column on vw_ and pl_
  views_t       view_log;
  bit           views_done = 1'b0;
  bytes_t       buffer_bytes[int unsigned];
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

  // in_ counters
  int           beats_queued = 0;
  int           beats_taken = 0;
  longint       last_taken_cycle = 0;
  bit           column_open = 1'b0;
  longint       column_first_cycle = 0;
  longint       column_last_cycle = 0;
  int           refused_cycles = 0;
  int           refused_run = 0;
  int           longest_run = 0;
  longint       batch_first_cycle = -1;
  longint       gather_cycles[$];
  int           gather_views[$];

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
    empty_list.delete();
    buffer_open = 1'b0;
    payload_partial = 1'b0;
    payload_done = 1'b0;
    refused_cycles = 0;
    refused_run = 0;
    longest_run = 0;
  endfunction

  function automatic void clear_gathers();
    data_now.delete();
    offsets_now.delete();
    flags_now.delete();
    data_batches.delete();
    offset_batches.delete();
    flag_batches.delete();
    gather_cycles.delete();
    gather_views.delete();
    batch_first_cycle = -1;
  endfunction

  // PL_ MONITOR

  function automatic void payload_beat();
    int count;
    int slot;
    count = count_ones(pl_tkeep);
    if (!contiguous(pl_tkeep)) fail($sformatf("payload pl_tkeep %h not contiguous", pl_tkeep));
    if (pl_tlast) fail("payload beat with pl_tlast");
    if (payload_done) fail("payload beat after the column's buffer list");
    if (payload_partial) fail("payload beat after a partial payload beat");
    if (count < 32) payload_partial = 1'b1;
    slot = 0;
    for (int b = 0; b < count; b++) begin
      while (slot < 3 && pl_tuser[2 + slot] && pl_tuser[5 + 5 * slot +: 5] == b) begin
        current_buffer = pl_tuser[20 + 32 * slot +: 32];
        if (buffer_bytes.exists(current_buffer)) fail($sformatf("buffer %h started twice", current_buffer));
        buffer_bytes[current_buffer] = {};
        buffer_open = 1'b1;
        slot++;
      end
      if (!buffer_open) begin
        fail($sformatf("payload byte %0d before any buffer start", b));
        break;
      end
      buffer_bytes[current_buffer].push_back(pl_tdata[8 * b +: 8]);
    end
    if (slot < 3 && pl_tuser[2 + slot]) fail($sformatf("payload start slot %0d out of order or past the beat's bytes", slot));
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

  always @(posedge clk_core) begin
    bit accepted;
    cycle = cycle + 1;

    if (checks_on && $isunknown({in_tready, vw_tvalid, vw_tlast, pl_tvalid, pl_tlast}))
      fail($sformatf("control output unknown: in_tready %b vw_tvalid %b vw_tlast %b pl_tvalid %b pl_tlast %b",
                     in_tready, vw_tvalid, vw_tlast, pl_tvalid, pl_tlast));

    // in_ acceptance and refusals
    accepted = rst_core_n && in_present && in_tready === 1'b1;
    if (accepted) begin
      beats_taken++;
      last_taken_cycle = cycle;
    end
    if (in_present && !presented.user[0]) begin
      if (accepted && presented.user[1]) begin
        column_open = 1'b1;
        column_first_cycle = cycle;
      end
      if (accepted) column_last_cycle = cycle;
      if (!accepted && column_open && !presented.last && cycle - column_first_cycle >= SETTLE_CYCLES) begin
        refused_cycles++;
        refused_run++;
        if (refused_run > longest_run) longest_run = refused_run;
      end else begin
        refused_run = 0;
      end
      if (accepted && presented.last) column_open = 1'b0;
    end
    if (in_present && presented.user[0]) begin
      if (batch_first_cycle < 0) batch_first_cycle = cycle;
      if (accepted) begin
        gather_cycles.push_back(cycle);
        gather_views.push_back(presented.keep[16] ? 2 : 1);
      end
    end

    // views
    if (rst_core_n && vw_tvalid === 1'b1) begin
      if (views_done) fail("view row after the column's last row");
      if (!vw_tlast && vw_tuser !== 4'hf) fail($sformatf("view row without vw_tlast has mask %b", vw_tuser));
      if (!(vw_tuser inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) fail($sformatf("view mask %b", vw_tuser));
      for (int i = 0; i < 4; i++) if (vw_tuser[i]) view_log.push_back(vw_tdata[128 * i +: 128]);
      if (vw_tlast) views_done = 1'b1;
    end

    // payload, gathered data, offsets, buffer list
    if (rst_core_n && pl_tvalid === 1'b1) begin
      case (pl_tuser[1:0])
        2'd0: payload_beat();
        2'd1: data_beat();
        2'd2: offsets_beat();
        default: buffer_list_beat();
      endcase
    end

    if (rst_core_n && (!in_present || accepted)) begin
      if (input_queue.size() > 0) begin
        presented <= input_queue.pop_front();
        in_present <= 1'b1;
      end else begin
        in_present <= 1'b0;
      end
    end
  end

  // WAITING

  // Names the port that stopped when a case runs past its limit
  function automatic string stopped_port();
    if (input_queue.size() + in_present > 0)
      return $sformatf("in_ stopped at beat %0d of %0d, no beat taken for %0d cycles", beats_taken, beats_queued,
                       cycle - last_taken_cycle);
    if (!views_done) return $sformatf("vw_ stopped after %0d views", view_log.size());
    if (!payload_done) return $sformatf("pl_ stopped after %0d buffers without the buffer list", buffer_bytes.num());
    return $sformatf("pl_ stopped with %0d gathered bytes and %0d offsets of the batch out", data_now.size(), offsets_now.size());
  endfunction

  task automatic send(in_beat_t beats[$]);
    beats_queued = beats.size();
    beats_taken = 0;
    last_taken_cycle = cycle;
    foreach (beats[i]) input_queue.push_back(beats[i]);
  endtask

  task automatic wait_column(longint limit, output bit done);
    longint started;
    started = cycle;
    done = 1'b1;
    while (!(views_done && payload_done && input_queue.size() == 0 && !in_present)) begin
      @(posedge clk_core);
      if (cycle - started > limit) begin
        fail($sformatf("hang, %s", stopped_port()));
        done = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_batch(longint limit, output bit done);
    longint started;
    started = cycle;
    done = 1'b1;
    while (data_batches.size() == 0 || offset_batches.size() == 0) begin
      @(posedge clk_core);
      if (cycle - started > limit) begin
        fail($sformatf("hang, %s", stopped_port()));
        done = 1'b0;
        return;
      end
    end
  endtask

  // A hung case leaves the block mid-column, so a core reset clears it for the next case
  task automatic recover();
    @(posedge clk_core);
    #0.37 rst_core_n = 1'b0;
    input_queue.delete();
    in_present = 1'b0;
    column_open = 1'b0;
    clear_column();
    clear_gathers();
    repeat (3) @(posedge clk_core);
    #0.41 rst_core_n = 1'b1;
    repeat (100) @(posedge clk_core);
  endtask

  // REFERENCE CHECKS

  // Views against the strings sent, payload against the views and indices
  // against the allocator's promise. Returns the buffers seen on pl_.
  function automatic int check_column(int column, lengths_t lengths);
    int unsigned named[int unsigned];
    bit seen[int unsigned];
    int unsigned given;
    longint long_bytes;
    longint payload_total;

    if (view_log.size() != lengths.size()) fail($sformatf("%0d views for %0d strings", view_log.size(), lengths.size()));
    long_bytes = 0;
    foreach (view_log[k]) begin
      logic [127:0] view;
      int unsigned index;
      int unsigned offset;
      if (k >= lengths.size()) break;
      view = view_log[k];
      if (view[31:0] != lengths[k]) begin
        fail($sformatf("view %0d has length %0d, string has %0d", k, view[31:0], lengths[k]));
        continue;
      end
      if (lengths[k] <= 12) begin
        for (int i = 0; i < 12; i++)
          if (view[32 + 8 * i +: 8] !== (i < lengths[k] ? string_byte(column, k, i) : 8'h00)) begin
            fail($sformatf("short view %0d byte %0d is %h", k, i, view[32 + 8 * i +: 8]));
            break;
          end
        continue;
      end
      for (int i = 0; i < 4; i++)
        if (view[32 + 8 * i +: 8] !== string_byte(column, k, i)) fail($sformatf("view %0d prefix byte %0d is %h", k, i, view[32 + 8 * i +: 8]));
      index = view[95:64];
      offset = view[127:96];
      long_bytes += lengths[k];
      if (!named.exists(index)) named[index] = 0;
      named[index] += lengths[k];
      if (!buffer_bytes.exists(index)) begin
        fail($sformatf("view %0d names buffer %h, never seen on pl_", k, index));
        continue;
      end
      if (longint'(offset) + lengths[k] > buffer_bytes[index].size()) begin
        fail($sformatf("view %0d at offset %0d length %0d overruns buffer %h of %0d bytes", k, offset, lengths[k], index,
                       buffer_bytes[index].size()));
        continue;
      end
      for (int i = 0; i < lengths[k]; i++)
        if (buffer_bytes[index][offset + i] !== string_byte(column, k, i)) begin
          fail($sformatf("buffer %h byte %0d (string %0d byte %0d) is %h, expected %h", index, offset + i, k, i,
                         buffer_bytes[index][offset + i], string_byte(column, k, i)));
          break;
        end
    end

    payload_total = 0;
    foreach (buffer_bytes[index]) begin
      payload_total += buffer_bytes[index].size();
      if (buffer_bytes[index].size() > 1024) fail($sformatf("buffer %h holds %0d bytes", index, buffer_bytes[index].size()));
      if (!named.exists(index) || named[index] != buffer_bytes[index].size())
        fail($sformatf("buffer %h carries %0d bytes, its views name %0d", index, buffer_bytes[index].size(),
                       named.exists(index) ? named[index] : 0));
    end
    if (payload_total != long_bytes) fail($sformatf("%0d payload bytes for %0d bytes of long strings", payload_total, long_bytes));

    // indices 0 to the last given out, each once (INDEX_BASE is 0)
    given = buffer_bytes.num() + empty_list.size();
    if (empty_list.size() > 8) fail($sformatf("%0d empty buffers listed", empty_list.size()));
    foreach (buffer_bytes[index]) begin
      if (index >= given) fail($sformatf("buffer index %h outside %0d given out", index, given));
      seen[index] = 1'b1;
    end
    foreach (empty_list[i]) begin
      if (empty_list[i] >= given) fail($sformatf("empty index %h outside %0d given out", empty_list[i], given));
      if (seen.exists(empty_list[i])) fail($sformatf("index %h both used and listed empty", empty_list[i]));
      seen[empty_list[i]] = 1'b1;
    end
    if (seen.num() != given) fail($sformatf("%0d distinct indices for %0d delivered", seen.num(), given));
    return buffer_bytes.num();
  endfunction

  // Expected bytes come from the checked payload of the column
  function automatic void check_batch(views_t views);
    bytes_t data;
    words_t offsets;
    flags_t flags;
    int unsigned running;

    data = data_batches.pop_front();
    offsets = offset_batches.pop_front();
    flags = flag_batches.pop_front();
    if (offsets.size() != views.size()) fail($sformatf("%0d offsets for %0d views", offsets.size(), views.size()));

    running = 0;
    foreach (views[v]) begin
      int unsigned length;
      int unsigned index;
      int unsigned offset;
      if (v >= offsets.size()) break;
      length = views[v][31:0];
      index = views[v][95:64];
      offset = views[v][127:96];
      if (flags[v] !== 1'b0) fail($sformatf("view %0d (index %h offset %0d) flagged", v, index, offset));
      for (int i = 0; i < length; i++) begin
        logic [7:0] expected;
        if (length <= 12) expected = views[v][32 + 8 * i +: 8];
        else expected = buffer_bytes[index][offset + i];
        if (running + i >= data.size() || data[running + i] !== expected) begin
          fail($sformatf("view %0d byte %0d (data byte %0d) is %h, expected %h", v, i, running + i,
                         running + i < data.size() ? data[running + i] : 8'hxx, expected));
          break;
        end
      end
      running += length;
      if (offsets[v] !== running) begin
        fail($sformatf("view %0d ends at offset %0d, expected %0d", v, offsets[v], running));
        running = offsets[v];
      end
    end
    if (data.size() != running) fail($sformatf("%0d gathered bytes, offsets end at %0d", data.size(), running));
  endfunction

  // PACK CASES

  // At four staging entries every rollover may cost one cycle. Each rollover
  // opens a buffer that reaches pl_, so the buffers on pl_ bound the
  // rollovers (the first buffer of each slice counts too, a margin of four).
  // A rollover's refusal also stands alone, so no two refused cycles may
  // follow each other.
  localparam int BEATS_FULL = 0;      // 32-byte beats, lengths moved ahead
  localparam int BEATS_QUADS = 1;     // four strings a beat
  localparam int BEATS_SPLIT = 2;     // a beat ends before a fifth string

  task automatic pack_case(int column, string label, lengths_t lengths, int beat_rule);
    in_beat_t beats[$];
    longint bytes;
    longint cycles;
    int buffers;
    int allowed;
    bit done;

    clear_column();
    case (beat_rule)
      BEATS_QUADS: build_quads(column, lengths, beats);
      BEATS_SPLIT: build_split_column(column, lengths, beats);
      default: build_column(column, lengths, beats);
    endcase
    bytes = 0;
    foreach (lengths[k]) bytes += lengths[k];
    send(beats);
    wait_column(3 * beats.size() + 3000, done);
    if (!done) begin
      recover();
      return;
    end

    buffers = check_column(column, lengths);
    allowed = STAGE_ENTRIES >= 5 ? 0 : buffers;
    cycles = column_last_cycle - column_first_cycle + 1;
    $display("%s: %0d strings, %0d beats in %0d cycles, %0d buffers, %0d refused cycles (at most %0d), longest stretch %0d, %.2f bytes and %.3f views a cycle",
             label, lengths.size(), beats.size(), cycles, buffers, refused_cycles, allowed, longest_run,
             real'(bytes) / cycles, real'(lengths.size()) / cycles);
    if (refused_cycles > allowed)
      fail($sformatf("%s: %0d refused cycles, at most %0d at %0d staging entries", label, refused_cycles, allowed,
                     STAGE_ENTRIES));
    if (longest_run > 1)
      fail($sformatf("%s: %0d refused cycles in a row", label, longest_run));
  endtask

  // GATHER CASE

  function automatic real views_per_cycle(int first, int last);
    int views;
    views = 0;
    for (int i = first + 1; i <= last; i++) views += gather_views[i];
    return real'(views) / real'(gather_cycles[last] - gather_cycles[first]);
  endfunction

  task automatic gather_case(int column);
    in_beat_t beats[$];
    views_t column_views;
    views_t views;
    int sizes[$];
    bit done;

    clear_column();
    clear_gathers();
    build_column(column, fixed_lengths(1200, 16), beats);
    send(beats);
    wait_column(5000, done);
    if (!done) begin
      recover();
      return;
    end
    void'(check_column(column, fixed_lengths(1200, 16)));
    column_views = view_log;

    sizes = '{1200, 256, 600};
    foreach (sizes[s]) begin
      real overall;
      views.delete();
      for (int k = 0; k < sizes[s]; k++) views.push_back(column_views[k]);
      clear_gathers();
      build_gather(views, beats);
      send(beats);
      wait_batch(3 * sizes[s] + 3000, done);
      if (!done) begin
        recover();
        return;
      end
      check_batch(views);

      overall = real'(sizes[s]) / real'(gather_cycles[$] - batch_first_cycle + 1);
      $display("%s: batch of %0d views in %0d cycles, %.4f views a cycle", current_case, sizes[s],
               gather_cycles[$] - batch_first_cycle + 1, overall);
      if (overall < BATCH_VIEW_FLOOR)
        fail($sformatf("batch of %0d views taken at %.4f a cycle, below %.2f", sizes[s], overall, BATCH_VIEW_FLOOR));

      // middle half of the long batch, away from its filling and draining
      if (sizes[s] == 1200) begin
        real middle;
        middle = views_per_cycle(gather_cycles.size() / 4, 3 * gather_cycles.size() / 4);
        $display("%s: middle of the 1200-view batch %.3f views a cycle", current_case, middle);
        if (middle < MIDDLE_VIEW_FLOOR)
          fail($sformatf("middle of the 1200-view batch taken at %.3f views a cycle, below %.2f", middle, MIDDLE_VIEW_FLOOR));
      end
    end
  endtask

  // CASES

  int column_number = 0;

  // Each random mix runs as one column a seed, the first seed being the
  // mix's own, and every column is judged on its own.
  task automatic mix_case(longint unsigned seed, int count, int unsigned shortest, int unsigned longest);
    int seeds;
    // +mix_seeds=N runs more columns of each mix, for a wider probe
    if (!$value$plusargs("mix_seeds=%d", seeds)) seeds = MIX_SEEDS;
    for (int index = 0; index < seeds; index++) begin
      if (index > 0) column_number++;
      pack_case(column_number, $sformatf("%s seed %0d", current_case, index),
                random_lengths(seed + index * SEED_STEP, count, shortest, longest), BEATS_FULL);
    end
  endtask

  // Two columns of 400 strings of 0 to 1,024 bytes each, in beats that end
  // before a fifth string. The first stopped the input at 943 ps for up to
  // 52 cycles at a time, the second at 870 ps for up to 49, where the slice
  // carrying a long string had no free slot while pl_ drained another. Each
  // starts from a core reset and the reset configuration.
  localparam int unsigned LONG_MIX_A[400] = '{
      467, 719, 1020, 229, 644, 571, 669, 379, 220, 62, 988, 741, 548, 872, 439, 627, 45, 617, 251, 746,
      26, 998, 203, 643, 958, 286, 252, 518, 18, 30, 129, 657, 309, 125, 829, 162, 311, 962, 942, 940,
      197, 1005, 1003, 972, 668, 584, 672, 939, 842, 11, 510, 430, 559, 863, 913, 749, 581, 661, 29, 1016,
      704, 352, 635, 796, 538, 1019, 325, 20, 983, 734, 553, 682, 390, 986, 238, 631, 735, 437, 500, 834,
      844, 922, 483, 511, 79, 339, 324, 978, 333, 819, 123, 357, 584, 0, 565, 483, 607, 249, 586, 325,
      281, 429, 663, 985, 177, 775, 289, 564, 137, 698, 316, 882, 728, 973, 807, 69, 121, 543, 79, 308,
      172, 337, 715, 254, 40, 610, 975, 123, 23, 583, 999, 151, 826, 559, 46, 146, 168, 869, 454, 359,
      10, 717, 45, 866, 208, 904, 814, 882, 551, 460, 636, 820, 199, 939, 64, 372, 758, 744, 364, 520,
      45, 504, 749, 45, 619, 337, 743, 633, 899, 401, 659, 459, 397, 702, 736, 815, 745, 115, 301, 729,
      859, 942, 801, 777, 1016, 768, 312, 185, 260, 506, 394, 544, 520, 525, 553, 547, 795, 903, 747, 338,
      901, 995, 303, 685, 854, 613, 273, 675, 60, 645, 191, 637, 574, 76, 588, 349, 746, 346, 560, 279,
      422, 662, 190, 576, 517, 501, 416, 142, 904, 157, 2, 692, 813, 420, 708, 51, 610, 986, 896, 860,
      408, 208, 17, 844, 838, 902, 599, 733, 147, 556, 296, 594, 840, 189, 614, 369, 287, 203, 657, 286,
      189, 783, 468, 233, 509, 701, 571, 535, 794, 597, 668, 75, 66, 16, 438, 464, 131, 548, 845, 773,
      576, 180, 40, 744, 608, 66, 181, 920, 374, 257, 323, 195, 1013, 884, 323, 975, 742, 493, 333, 863,
      877, 662, 476, 305, 110, 58, 88, 438, 297, 534, 233, 261, 15, 267, 315, 895, 921, 108, 872, 613,
      581, 80, 14, 322, 865, 991, 566, 990, 165, 945, 359, 994, 302, 370, 108, 545, 20, 597, 35, 205,
      753, 114, 671, 364, 1022, 547, 813, 625, 151, 276, 198, 439, 496, 943, 289, 132, 750, 189, 206, 44,
      311, 428, 731, 93, 600, 644, 439, 112, 110, 905, 865, 917, 525, 688, 6, 950, 746, 789, 304, 58,
      403, 585, 852, 746, 391, 857, 710, 52, 344, 950, 50, 789, 926, 793, 109, 684, 853, 755, 916, 340
    };
  localparam int unsigned LONG_MIX_B[400] = '{
      379, 69, 909, 959, 618, 629, 485, 982, 350, 90, 634, 131, 754, 42, 67, 769, 917, 365, 651, 811,
      139, 782, 94, 286, 185, 435, 727, 529, 308, 277, 286, 194, 157, 166, 835, 606, 514, 976, 785, 960,
      593, 992, 792, 930, 563, 767, 19, 135, 805, 273, 428, 70, 784, 65, 31, 957, 146, 18, 697, 693,
      510, 739, 287, 285, 879, 422, 45, 642, 874, 643, 143, 342, 923, 773, 933, 373, 945, 721, 329, 553,
      63, 298, 383, 662, 992, 387, 255, 706, 572, 430, 217, 261, 268, 11, 432, 691, 810, 31, 295, 145,
      576, 659, 958, 386, 582, 812, 431, 467, 719, 1020, 229, 644, 571, 669, 379, 220, 62, 988, 741, 548,
      872, 439, 627, 45, 617, 251, 746, 26, 998, 203, 643, 958, 286, 252, 518, 18, 30, 129, 657, 309,
      125, 829, 162, 311, 962, 942, 940, 197, 1005, 1003, 972, 668, 584, 672, 939, 842, 11, 510, 430, 559,
      863, 913, 749, 581, 661, 29, 1016, 704, 352, 635, 796, 538, 1019, 325, 20, 983, 734, 553, 682, 390,
      986, 238, 631, 735, 437, 500, 834, 844, 922, 483, 511, 79, 339, 324, 978, 333, 819, 123, 357, 584,
      0, 565, 483, 607, 249, 586, 325, 281, 429, 663, 985, 177, 775, 289, 564, 137, 698, 316, 882, 728,
      973, 807, 69, 121, 543, 79, 308, 172, 337, 715, 254, 40, 610, 975, 123, 23, 583, 999, 151, 826,
      559, 46, 146, 168, 869, 454, 359, 10, 717, 45, 866, 208, 904, 814, 882, 551, 460, 636, 820, 199,
      939, 64, 372, 758, 744, 364, 520, 45, 504, 749, 45, 619, 337, 743, 633, 899, 401, 659, 459, 397,
      702, 736, 815, 745, 115, 301, 729, 859, 942, 801, 777, 1016, 768, 312, 185, 260, 506, 394, 544, 520,
      525, 553, 547, 795, 903, 747, 338, 901, 995, 303, 685, 854, 613, 273, 675, 60, 645, 191, 637, 574,
      76, 588, 349, 746, 346, 560, 279, 422, 662, 190, 576, 517, 501, 416, 142, 904, 157, 2, 692, 813,
      420, 708, 51, 610, 986, 896, 860, 408, 208, 17, 844, 838, 902, 599, 733, 147, 556, 296, 594, 840,
      189, 614, 369, 287, 203, 657, 286, 189, 783, 468, 233, 509, 701, 571, 535, 794, 597, 668, 75, 66,
      16, 438, 464, 131, 548, 845, 773, 576, 180, 40, 744, 608, 66, 181, 920, 374, 257, 323, 195, 1013
    };

  function automatic lengths_t listed_lengths(int unsigned values[400]);
    lengths_t lengths;
    foreach (values[k]) lengths.push_back(values[k]);
    return lengths;
  endfunction

  task automatic run_case(string name);
    current_case = name;
    column_number++;
    case (name)
      "long_600": pack_case(column_number, name, fixed_lengths(150, 600), BEATS_FULL);
      "long_300_first": pack_case(column_number, name, fixed_lengths(150, 300), BEATS_FULL);
      "short_16": pack_case(column_number, name, fixed_lengths(2000, 16), BEATS_FULL);
      "mixed_13_1024": mix_case(64'h5eed_0d13_1024_0001, 250, 13, 1024);
      "mixed_0_1024": mix_case(64'h5eed_0d00_1024_0002, 400, 0, 1024);
      "mixed_8_64": mix_case(64'h5eed_0d08_0064_0003, 2000, 8, 64);
      "nine_bytes": pack_case(column_number, name, fixed_lengths(4000, 9), BEATS_FULL);
      "mixed_8_16": mix_case(64'h5eed_0d08_0016_0004, 4000, 8, 16);
      "short_0_8": pack_case(column_number, name, random_lengths(64'h5eed_0d00_0008_0005, 6000, 0, 8), BEATS_QUADS);
      "long_mix_a": begin
        recover();
        pack_case(column_number, name, listed_lengths(LONG_MIX_A), BEATS_SPLIT);
      end
      "long_mix_b": begin
        recover();
        pack_case(column_number, name, listed_lengths(LONG_MIX_B), BEATS_SPLIT);
      end
      "gather_16": gather_case(column_number);
      default: fail($sformatf("no case named %s", name));
    endcase
    if (!case_reason.exists(name)) $display("case %s: pass", name);
    else if (case_errors[name] == 1) $display("case %s: FAIL %s", name, case_reason[name]);
    else $display("case %s: FAIL %s (and %0d more errors)", name, case_reason[name], case_errors[name] - 1);
  endtask

  initial begin
    string names[$];
    string chosen;
    longint started;

    // long_300_first must be the first column after reset
    names = '{"long_300_first", "long_600", "short_16", "mixed_13_1024", "mixed_0_1024", "mixed_8_64", "nine_bytes",
              "mixed_8_16", "short_0_8", "long_mix_a", "long_mix_b", "gather_16"};
    if ($value$plusargs("case=%s", chosen)) names = '{chosen};

    #0.1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    checks_on = 1'b1;
    #0.31 rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.29 rst_core_n = 1'b1;
    repeat (100) @(posedge clk_core);

    started = cycle;
    foreach (names[i]) run_case(names[i]);

    $display("run: %0d core cycles at %0d staging entries", cycle - started, STAGE_ENTRIES);
    if (error_count == 0) begin
      $display("DIRECTED PASS");
    end else begin
      $display("DIRECTED FAIL %0d errors", error_count);
      $error("DIRECTED FAIL");
    end
    $finish;
  end

endmodule
