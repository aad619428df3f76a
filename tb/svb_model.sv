// Reference model and scoreboard of the string-view column builder.
package svb_model_pkg;

  localparam int unsigned SLOT_BYTES = 1024;
  localparam int unsigned SHORT_BYTES = 12;
  localparam int unsigned PACING_LEAD = 16;
  localparam int unsigned SLOT_TOTAL = 32;
  localparam int unsigned INDEX_WINDOW = 256;
  localparam int unsigned INDEX_LIMIT = 1 << 18;
  localparam int unsigned EMPTY_LIST_MAX = 8;

  // Lag allowed between the host stream and the index count of the allocator
  localparam int unsigned ALLOCATOR_LAG = 16;

  // STUCK-AT CELL

  // The bench's macro models store every word through stored_word, which
  // forces one bit at one address of the macro whose instance path holds
  // stuck_macro. An empty stuck_macro leaves every macro fault free.
  string       stuck_macro = "";
  int unsigned stuck_address = 0;
  int unsigned stuck_bit = 0;
  bit          stuck_value = 1'b0;

  // A netlist names a flattened macro with an escaped identifier, and a
  // flattened netlist may prefix its parts, so backslashes and spaces are
  // dropped and each dotted part of the name is found in order.
  function automatic bit path_holds(const ref string path, const ref string part);
    string plain = "";
    string pieces[$];
    int    start = 0;
    int    from = 0;
    bit    found;
    foreach (path[i])
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, string'(path[i])};
    for (int i = 0; i <= part.len(); i++)
      if (i == part.len() || part[i] == ".") begin
        pieces.push_back(part.substr(start, i - 1));
        start = i + 1;
      end
    foreach (pieces[p]) begin
      found = 1'b0;
      for (int i = from; i + pieces[p].len() <= plain.len(); i++)
        if (plain.substr(i, i + pieces[p].len() - 1) == pieces[p]) begin
          found = 1'b1;
          from = i + pieces[p].len();
          break;
        end
      if (!found) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] stored_word(const ref string path, input int unsigned address, input logic [63:0] word);
    if (stuck_macro.len() == 0 || address != stuck_address || !path_holds(path, stuck_macro)) return word;
    word[stuck_bit] = stuck_value;
    return word;
  endfunction

  // CONFIGURATION

  class svb_config;
    bit enable = 1'b1;
    int unsigned max_length = 32'h400;
    int unsigned index_base = 0;

    function int unsigned limit();
      int unsigned value;
      value = max_length & 32'hffff;
      if (value > SLOT_BYTES) value = SLOT_BYTES;
      if (value < SHORT_BYTES) value = SHORT_BYTES;
      return value;
    endfunction
  endclass

  // STRINGS AND BUFFERS

  class svb_string;
    int seq = 0;
    int unsigned length = 0;
    byte unsigned data[$];
    longint first_cycle = -1;
    longint last_cycle = -1;
    bit complete = 0;
    bit in_buffer = 0;
    int unsigned buffer = 0;
    int unsigned offset = 0;
  endclass

  class svb_buffer;
    int unsigned number = 0;
    byte unsigned data[$];
    int first_seq = -1;
    longint first_cycle = -1;
    int strings[$];
  endclass

  class svb_gather_view;
    logic [127:0] view;
    longint cycle = 0;
    bit after_payload_end = 0;
  endclass

  class svb_column;
    int id = 0;
    int unsigned limit = 0;
    int unsigned base = 0;
    svb_string strings[$];
    int fill_pointer = 0;
    bit input_done = 0;
    longint last_beat_cycle = -1;
    int view_count = 0;
    longint full_row_offered = -1;
    bit views_done = 0;
    svb_buffer buffers[int unsigned];
    int unsigned empty_list[$];
    svb_buffer open_buffer;
    bit payload_partial = 0;
    bit payload_done = 0;
    bit checked = 0;
    int rejected = 0;
    int unsigned index_count = 0;
    int readable_after_end[int unsigned];
  endclass

  class svb_batch;
    int id = 0;
    svb_column column;
    svb_gather_view views[$];
    bit input_done = 0;
    byte unsigned data[$];
    bit data_done = 0;
    int unsigned offsets[$];
    bit flags[$];
    bit offsets_done = 0;
    bit checked = 0;
  endclass

  // REFERENCE MODEL AND SCOREBOARD

  class svb_model;
    svb_config config_now;
    svb_column columns[$];
    svb_batch batches[$];
    svb_column input_column;
    svb_batch input_batch;
    int view_position = 0;
    int payload_position = 0;
    int data_position = 0;
    int offset_position = 0;
    int batch_check_position = 0;
    int column_total = 0;

    int errors = 0;
    int error_limit = 1;
    string first_error = "";

    // statistics
    longint columns_checked = 0;
    longint views_checked = 0;
    longint long_views_checked = 0;
    longint buffers_checked = 0;
    longint empty_buffers_checked = 0;
    longint batches_checked = 0;
    longint gather_views = 0;
    longint gather_flagged = 0;
    longint gather_required_flags = 0;
    longint gather_required_reads = 0;
    longint gather_bytes = 0;
    int max_lead = 0;
    longint columns_completed = 0;
    longint strings_rejected = 0;

    // pl_ beat shape statistics
    int starts_per_beat[4] = '{default: 0};
    int empty_list_sizes[9] = '{default: 0};

    function new();
      config_now = new();
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      $display("BENCH FAIL %s", message);
      if (errors >= error_limit) $error("BENCH FAIL %s", message);
    endfunction

    function void reset_core();
      columns.delete();
      batches.delete();
      input_column = null;
      input_batch = null;
      view_position = 0;
      payload_position = 0;
      data_position = 0;
      offset_position = 0;
      batch_check_position = 0;
      columns_completed = 0;
      strings_rejected = 0;
      gather_views = 0;
      gather_flagged = 0;
    endfunction

    function void reset_ring();
      config_now = new();
    endfunction

    function void ring_written(int unsigned address, int unsigned value);
      case (address)
        1: config_now.enable = value[0];
        2: config_now.max_length = value & 32'hffff;
        3: config_now.index_base = value;
        default: ;
      endcase
    endfunction

    static function int keep_count(logic [31:0] keep, output bit contiguous);
      int count;
      count = 0;
      contiguous = 1'b1;
      for (int b = 0; b < 32; b++) begin
        if (keep[b]) begin
          if (count != b) contiguous = 1'b0;
          count++;
        end
      end
      return count;
    endfunction

    function bit idle();
      foreach (columns[c])
        if (!columns[c].checked) return 1'b0;
      foreach (batches[b])
        if (!batches[b].checked) return 1'b0;
      return input_batch == null;
    endfunction

    // INPUT STREAM

    function void in_beat(longint cycle, logic [255:0] data, logic [31:0] keep, logic last, logic [69:0] user);
      if (user[0]) gather_beat(cycle, data, keep, last, user);
      else pack_beat(cycle, data, keep, last, user);
    endfunction

    function void pack_beat(longint cycle, logic [255:0] data, logic [31:0] keep, logic last, logic [69:0] user);
      int count;
      bit contiguous;
      int outstanding;
      svb_column column;

      if (input_batch != null) begin
        fail($sformatf("cycle %0d: pack beat inside an open gather batch", cycle));
        return;
      end

      if (user[1]) begin
        if (input_column != null && !input_column.input_done)
          fail($sformatf("cycle %0d: column start before the last beat of column %0d", cycle, input_column.id));
        if (!config_now.enable)
          fail($sformatf("cycle %0d: column start accepted while ENABLE is 0", cycle));
        column = new();
        column.id = column_total++;
        column.limit = config_now.limit();
        column.base = config_now.index_base;
        columns.push_back(column);
        input_column = column;
      end else if (input_column == null || input_column.input_done) begin
        fail($sformatf("cycle %0d: pack beat without column start", cycle));
        return;
      end
      column = input_column;

      count = keep_count(keep, contiguous);
      if (!contiguous) fail($sformatf("cycle %0d: in_tkeep %h not contiguous", cycle, keep));

      // lengths before data, as they may share the beat
      for (int i = 0; i < 4; i++) begin
        if (user[2 + 17 * i]) begin
          svb_string item;
          item = new();
          item.seq = column.strings.size();
          item.length = user[3 + 17 * i +: 16];
          if (item.length == 0) begin
            item.complete = 1'b1;
            item.first_cycle = cycle;
            item.last_cycle = cycle;
          end
          if (item.length > column.limit) begin
            column.rejected++;
          end
          column.strings.push_back(item);
        end else if (user[3 + 17 * i +: 16] != 0) begin
          fail($sformatf("cycle %0d: length field %0d set without its valid bit", cycle, i));
        end
      end

      for (int b = 0; b < count; b++) begin
        svb_string item;
        while (column.fill_pointer < column.strings.size() && column.strings[column.fill_pointer].complete)
          column.fill_pointer++;
        if (column.fill_pointer >= column.strings.size()) begin
          fail($sformatf("cycle %0d: pacing rule 1 broken, byte %0d of column %0d has no length", cycle, b, column.id));
          return;
        end
        item = column.strings[column.fill_pointer];
        if (item.data.size() == 0) item.first_cycle = cycle;
        item.data.push_back(data[8 * b +: 8]);
        if (item.data.size() == item.length) begin
          item.complete = 1'b1;
          item.last_cycle = cycle;
        end
      end

      outstanding = 0;
      for (int k = column.fill_pointer; k < column.strings.size(); k++)
        if (!column.strings[k].complete) outstanding++;
      if (outstanding > max_lead) max_lead = outstanding;
      if (outstanding > PACING_LEAD)
        fail($sformatf("cycle %0d: pacing rule 3 broken, %0d strings pending in column %0d", cycle, outstanding, column.id));

      if (last) begin
        foreach (column.strings[k])
          if (!column.strings[k].complete) begin
            fail($sformatf("cycle %0d: column %0d ends with string %0d incomplete", cycle, column.id, k));
            break;
          end
        column.input_done = 1'b1;
        column.last_beat_cycle = cycle;
      end
    endfunction

    function void gather_beat(longint cycle, logic [255:0] data, logic [31:0] keep, logic last, logic [69:0] user);
      int views;
      if (input_column == null) begin
        fail($sformatf("cycle %0d: gather beat before any column", cycle));
        return;
      end
      if (user[69:1] != 0) fail($sformatf("cycle %0d: gather beat with length fields or column start", cycle));
      if (keep == 32'hffffffff) views = 2;
      else if (keep == 32'h0000ffff) views = 1;
      else begin
        fail($sformatf("cycle %0d: gather beat with in_tkeep %h", cycle, keep));
        return;
      end
      if (input_batch == null) begin
        input_batch = new();
        input_batch.id = batches.size();
        input_batch.column = input_column;
        batches.push_back(input_batch);
      end
      for (int v = 0; v < views; v++) begin
        svb_gather_view item;
        item = new();
        item.view = data[128 * v +: 128];
        item.cycle = cycle;
        item.after_payload_end = input_column.payload_done;
        input_batch.views.push_back(item);
      end
      if (last) begin
        input_batch.input_done = 1'b1;
        input_batch = null;
      end
    endfunction

    // VIEW OUTPUT

    // offered is the cycle in which the row was first valid on vw_
    function void view_row(longint cycle, longint offered, logic [511:0] data, logic [3:0] mask, logic last);
      svb_column column;
      int valid_count;

      if (view_position >= columns.size()) begin
        fail($sformatf("cycle %0d: vw_ row with no column started", cycle));
        return;
      end
      column = columns[view_position];

      case (mask)
        4'b0000: valid_count = 0;
        4'b0001: valid_count = 1;
        4'b0011: valid_count = 2;
        4'b0111: valid_count = 3;
        4'b1111: valid_count = 4;
        default: begin
          fail($sformatf("cycle %0d: vw_tuser mask %b not contiguous", cycle, mask));
          return;
        end
      endcase
      if (!last && valid_count != 4)
        fail($sformatf("cycle %0d: vw_ row of column %0d with mask %b and no tlast", cycle, column.id, mask));

      for (int i = 0; i < valid_count; i++) begin
        check_view(cycle, column, column.view_count, data[128 * i +: 128]);
        column.view_count++;
        if (errors >= error_limit) return;
      end

      if (valid_count == 4 && !last) column.full_row_offered = offered;

      if (last) begin
        if (!column.input_done)
          fail($sformatf("cycle %0d: vw_tlast for column %0d before its last beat", cycle, column.id));
        else if (column.view_count != column.strings.size())
          fail($sformatf("cycle %0d: column %0d ended with %0d views, expected %0d", cycle, column.id, column.view_count, column.strings.size()));

        // A closing beat only follows a full row offered before the last beat was taken
        if (valid_count == 0 && column.strings.size() != 0 &&
            !(column.strings.size() % 4 == 0 && column.full_row_offered >= 0 && column.full_row_offered <= column.last_beat_cycle))
          fail($sformatf("cycle %0d: closing beat of column %0d of %0d strings, its last full row offered at cycle %0d, last beat taken at cycle %0d",
                         cycle, column.id, column.strings.size(), column.full_row_offered, column.last_beat_cycle));
        if (valid_count > 0 && offered < column.last_beat_cycle)
          fail($sformatf("cycle %0d: last row of column %0d carries vw_tlast but was offered at cycle %0d, before the last beat at cycle %0d",
                         cycle, column.id, offered, column.last_beat_cycle));
        column.views_done = 1'b1;
        view_position++;
        try_check_column(column);
      end
    endfunction

    function void check_view(longint cycle, svb_column column, int k, logic [127:0] view);
      svb_string item;
      logic [127:0] expected;
      string where;

      where = $sformatf("cycle %0d: column %0d view %0d", cycle, column.id, k);
      if (k >= column.strings.size()) begin
        fail($sformatf("%s has no string (only %0d received)", where, column.strings.size()));
        return;
      end
      item = column.strings[k];
      if (!item.complete || item.last_cycle >= cycle) begin
        fail($sformatf("%s left before the last byte of its string was accepted", where));
        return;
      end
      views_checked++;

      expected = '0;
      expected[31:0] = item.length;
      if (item.length <= SHORT_BYTES) begin
        for (int b = 0; b < item.length; b++) expected[32 + 8 * b +: 8] = item.data[b];
        if (view !== expected)
          fail($sformatf("%s short, length %0d: got %h expected %h", where, item.length, view, expected));
      end else if (item.length > column.limit) begin
        if (view !== expected)
          fail($sformatf("%s rejected, length %0d over limit %0d: got %h expected %h", where, item.length, column.limit, view, expected));
      end else begin
        int unsigned number;
        for (int b = 0; b < 4; b++) expected[32 + 8 * b +: 8] = item.data[b];
        if (view[63:0] !== expected[63:0])
          fail($sformatf("%s long, length %0d: length and prefix %h expected %h", where, item.length, view[63:0], expected[63:0]));
        number = view[95:64] - column.base;
        if (number >= INDEX_LIMIT)
          fail($sformatf("%s index %h is not INDEX_BASE %h plus n below 2^18", where, view[95:64], column.base));
        if (longint'(view[127:96]) + item.length > SLOT_BYTES)
          fail($sformatf("%s offset %0d plus length %0d passes the buffer end", where, view[127:96], item.length));
        item.in_buffer = 1'b1;
        item.buffer = number;
        item.offset = view[127:96];
        long_views_checked++;
      end
    endfunction

    // PAYLOAD OUTPUT

    function void pl_beat(longint cycle, logic [255:0] data, logic [31:0] keep, logic last, logic [123:0] user);
      int count;
      bit contiguous;
      count = keep_count(keep, contiguous);
      if (!contiguous) begin
        fail($sformatf("cycle %0d: pl_tkeep %h not contiguous", cycle, keep));
        return;
      end
      case (user[1:0])
        2'd0: payload_beat(cycle, data, count, last, user);
        2'd1: data_beat(cycle, data, count, last);
        2'd2: offset_beat(cycle, data, count, last, user);
        default: list_beat(cycle, data, count, last);
      endcase
    endfunction

    function svb_column payload_column(longint cycle);
      if (payload_position >= columns.size()) begin
        fail($sformatf("cycle %0d: pl_ payload or buffer list with no column started", cycle));
        return null;
      end
      return columns[payload_position];
    endfunction

    function void close_buffer(longint cycle, svb_column column);
      if (column.open_buffer == null) return;
      if (column.open_buffer.data.size() < SHORT_BYTES + 1 || column.open_buffer.data.size() > SLOT_BYTES)
        fail($sformatf("cycle %0d: column %0d buffer %0d holds %0d bytes", cycle, column.id, column.open_buffer.number, column.open_buffer.data.size()));
      column.open_buffer = null;
    endfunction

    function void payload_beat(longint cycle, logic [255:0] data, int count, logic last, logic [123:0] user);
      svb_column column;
      int starts;
      int position;
      int previous;

      column = payload_column(cycle);
      if (column == null) return;
      if (column.payload_partial)
        fail($sformatf("cycle %0d: column %0d payload beat after its partial last payload beat", cycle, column.id));
      if (last) fail($sformatf("cycle %0d: payload beat with pl_tlast", cycle));

      case (user[4:2])
        3'b000: starts = 0;
        3'b001: starts = 1;
        3'b011: starts = 2;
        3'b111: starts = 3;
        default: begin
          fail($sformatf("cycle %0d: start_valid %b not used from slot 0", cycle, user[4:2]));
          return;
        end
      endcase
      starts_per_beat[starts]++;

      position = 0;
      previous = -1;
      for (int j = 0; j <= starts; j++) begin
        int edge_byte;
        edge_byte = (j < starts) ? int'(user[5 + 5 * j +: 5]) : count;
        if (j < starts) begin
          if (edge_byte <= previous || edge_byte >= count) begin
            fail($sformatf("cycle %0d: start %0d at byte %0d out of order or past %0d bytes", cycle, j, edge_byte, count));
            return;
          end
          previous = edge_byte;
        end
        if (edge_byte > position && column.open_buffer == null) begin
          fail($sformatf("cycle %0d: column %0d payload bytes before any buffer start", cycle, column.id));
          return;
        end
        for (int b = position; b < edge_byte; b++) column.open_buffer.data.push_back(data[8 * b +: 8]);
        position = edge_byte;
        if (j < starts) begin
          svb_buffer opened;
          int unsigned number;
          close_buffer(cycle, column);
          number = user[20 + 32 * j +: 32] - column.base;
          if (number >= INDEX_LIMIT)
            fail($sformatf("cycle %0d: buffer index %h outside INDEX_BASE plus 2^18", cycle, user[20 + 32 * j +: 32]));
          if (column.buffers.exists(number))
            fail($sformatf("cycle %0d: column %0d buffer index n=%0d delivered twice", cycle, column.id, number));
          opened = new();
          opened.number = number;
          column.buffers[number] = opened;
          column.open_buffer = opened;
        end
      end
      if (count < 32) column.payload_partial = 1'b1;
    endfunction

    function void list_beat(longint cycle, logic [255:0] data, int count, logic last);
      svb_column column;
      column = payload_column(cycle);
      if (column == null) return;
      if (!column.input_done)
        fail($sformatf("cycle %0d: buffer list of column %0d before its last input beat", cycle, column.id));
      if (!last) fail($sformatf("cycle %0d: buffer list beat without pl_tlast", cycle));
      if (count % 4 != 0 || count / 4 > EMPTY_LIST_MAX) begin
        fail($sformatf("cycle %0d: buffer list with %0d bytes", cycle, count));
        return;
      end
      close_buffer(cycle, column);
      empty_list_sizes[count / 4]++;
      for (int v = 0; v < count / 4; v++) begin
        int unsigned number;
        number = data[32 * v +: 32] - column.base;
        if (column.buffers.exists(number)) begin
          fail($sformatf("cycle %0d: column %0d empty buffer n=%0d also carries payload", cycle, column.id, number));
          return;
        end
        foreach (column.empty_list[e])
          if (column.empty_list[e] == number) begin
            fail($sformatf("cycle %0d: column %0d empty buffer n=%0d listed twice", cycle, column.id, number));
            return;
          end
        column.empty_list.push_back(number);
      end
      column.payload_done = 1'b1;
      payload_position++;
      try_check_column(column);
    endfunction

    function svb_batch output_batch(longint cycle, int position, string what);
      if (position >= batches.size()) begin
        fail($sformatf("cycle %0d: gathered %s with no gather batch sent", cycle, what));
        return null;
      end
      return batches[position];
    endfunction

    function void data_beat(longint cycle, logic [255:0] data, int count, logic last);
      svb_batch batch;
      batch = output_batch(cycle, data_position, "data");
      if (batch == null) return;
      if (!last && count != 32)
        fail($sformatf("cycle %0d: gathered data beat of batch %0d with %0d bytes and no pl_tlast", cycle, batch.id, count));
      for (int b = 0; b < count; b++) batch.data.push_back(data[8 * b +: 8]);
      if (last) begin
        batch.data_done = 1'b1;
        data_position++;
        try_check_batches();
      end
    endfunction

    function void offset_beat(longint cycle, logic [255:0] data, int count, logic last, logic [123:0] user);
      svb_batch batch;
      batch = output_batch(cycle, offset_position, "offsets");
      if (batch == null) return;
      if (count % 4 != 0 || count == 0 || (!last && count != 32)) begin
        fail($sformatf("cycle %0d: offsets beat of batch %0d with %0d bytes, tlast %0d", cycle, batch.id, count, last));
        return;
      end
      for (int v = 0; v < count / 4; v++) begin
        batch.offsets.push_back(data[32 * v +: 32]);
        batch.flags.push_back(user[116 + v]);
      end
      for (int v = count / 4; v < 8; v++)
        if (user[116 + v]) fail($sformatf("cycle %0d: flag %0d set past the offsets of the beat", cycle, v));
      if (batch.input_done && batch.offsets.size() > batch.views.size())
        fail($sformatf("cycle %0d: batch %0d has %0d offsets for %0d views", cycle, batch.id, batch.offsets.size(), batch.views.size()));
      if (last) begin
        batch.offsets_done = 1'b1;
        offset_position++;
        try_check_batches();
      end
    endfunction

    // COLUMN CHECK

    function void try_check_column(svb_column column);
      if (column.checked || !column.views_done || !column.payload_done) return;
      check_column(column);
      column.checked = 1'b1;
      columns_completed++;
      strings_rejected += column.rejected;
      try_check_batches();
    endfunction

    function void check_column(svb_column column);
      int unsigned total;
      string where;
      where = $sformatf("column %0d", column.id);

      total = column.buffers.size() + column.empty_list.size();
      column.index_count = total;
      for (int unsigned n = 0; n < total; n++)
        if (!column.buffers.exists(n)) begin
          bit found;
          found = 1'b0;
          foreach (column.empty_list[e]) if (column.empty_list[e] == n) found = 1'b1;
          if (!found) begin
            fail($sformatf("%s: index n=%0d missing from payload and buffer list (%0d indices)", where, n, total));
            return;
          end
        end
      buffers_checked += column.buffers.size();
      empty_buffers_checked += column.empty_list.size();

      foreach (column.strings[k]) begin
        svb_string item;
        svb_buffer holder;
        item = column.strings[k];
        if (!item.in_buffer) continue;
        if (!column.buffers.exists(item.buffer)) begin
          fail($sformatf("%s: view %0d names buffer n=%0d, which carried no payload", where, k, item.buffer));
          return;
        end
        holder = column.buffers[item.buffer];
        for (int b = 0; b < item.length; b++) begin
          int position;
          position = item.offset + b;
          if (position >= holder.data.size()) begin
            fail($sformatf("%s: view %0d, buffer n=%0d of %0d bytes ends before offset %0d plus length %0d", where, k, item.buffer, holder.data.size(), item.offset, item.length));
            return;
          end
          if (holder.data[position] != item.data[b]) begin
            fail($sformatf("%s: view %0d, buffer n=%0d byte %0d is %h, string byte %0d is %h", where, k, item.buffer, position, holder.data[position], b, item.data[b]));
            return;
          end
        end
        holder.strings.push_back(k);
        if (holder.first_seq < 0) begin
          holder.first_seq = k;
          holder.first_cycle = item.first_cycle;
        end
      end

      // every payload byte belongs to exactly one long string
      foreach (column.buffers[n]) begin
        svb_buffer holder;
        int end_offset;
        int order[$];
        holder = column.buffers[n];
        order = holder.strings;
        order.sort() with (column.strings[item].offset);
        end_offset = 0;
        foreach (order[i]) begin
          svb_string item;
          item = column.strings[order[i]];
          if (item.offset != end_offset) begin
            fail($sformatf("%s: buffer n=%0d has view %0d at offset %0d where %0d was expected", where, n, order[i], item.offset, end_offset));
            return;
          end
          end_offset += item.length;
        end
        if (end_offset != holder.data.size()) begin
          fail($sformatf("%s: buffer n=%0d holds %0d bytes, its strings %0d", where, n, holder.data.size(), end_offset));
          return;
        end
      end
      columns_checked++;
    endfunction

    // GATHER CHECK

    function void try_check_batches();
      while (batch_check_position < batches.size()) begin
        svb_batch batch;
        batch = batches[batch_check_position];
        if (!(batch.input_done && batch.data_done && batch.offsets_done && batch.column.checked)) return;
        check_batch(batch);
        batch.checked = 1'b1;
        batch_check_position++;
      end
    endfunction

    // Outcome of one gathered view: 0 either, 1 bytes required, 2 flag required
    function int gather_outcome(svb_column column, svb_gather_view gather, output string reason);
      int unsigned length;
      int unsigned number;
      int unsigned offset;
      svb_buffer holder;
      int unsigned fill_before;
      int last_started;
      int opened_after;
      int unsigned known_count;
      bit certain;

      length = gather.view[31:0];
      number = gather.view[95:64] - column.base;
      offset = gather.view[127:96];
      reason = "";

      if (number >= INDEX_LIMIT || number >= column.index_count) begin
        reason = $sformatf("index n=%0d never given out (%0d in column)", number, column.index_count);
        return 2;
      end
      if (offset >= SLOT_BYTES) begin
        reason = $sformatf("offset %0d", offset);
        return 2;
      end
      if (!column.buffers.exists(number)) begin
        reason = $sformatf("buffer n=%0d holds no bytes", number);
        return 2;
      end
      holder = column.buffers[number];
      if (longint'(offset) + length > holder.data.size()) begin
        reason = $sformatf("offset %0d plus length %0d past fill %0d of n=%0d", offset, length, holder.data.size(), number);
        return 2;
      end

      certain = 1'b1;
      if (gather.after_payload_end) begin
        if (number + INDEX_WINDOW < column.index_count) begin
          reason = $sformatf("n=%0d older than the last 256 of %0d", number, column.index_count);
          return 2;
        end
      end else begin
        known_count = 0;
        foreach (column.buffers[n])
          if (column.buffers[n].first_seq >= 0 && column.strings[column.buffers[n].first_seq].last_cycle < gather.cycle && n + 1 > known_count)
            known_count = n + 1;
        if (number + INDEX_WINDOW + ALLOCATOR_LAG < known_count) begin
          reason = $sformatf("n=%0d older than the last 256 of at least %0d", number, known_count);
          return 2;
        end
        if (number + INDEX_WINDOW < column.index_count) certain = 1'b0;
      end

      fill_before = 0;
      last_started = -1;
      foreach (holder.strings[i]) begin
        svb_string item;
        item = column.strings[holder.strings[i]];
        if (item.last_cycle < gather.cycle && item.offset + item.length > fill_before)
          fill_before = item.offset + item.length;
        if (item.first_cycle < gather.cycle && item.seq > last_started)
          last_started = item.seq;
      end
      if (longint'(offset) + length > fill_before) certain = 1'b0;

      // A slot is reused only after its buffer closes and a later open takes it. Opens are
      // counted up to the gather's handshake on in_, because an accepted gather holds its slot.
      opened_after = 0;
      foreach (column.buffers[n])
        if (n != number && column.buffers[n].first_seq > last_started && column.buffers[n].first_cycle < gather.cycle)
          opened_after++;
      if (opened_after >= 2) certain = 1'b0;

      reason = $sformatf("n=%0d written %0d bytes before the gather at cycle %0d, %0d buffers opened after its string %0d",
                         number, fill_before, gather.cycle, opened_after, last_started);
      return certain ? 1 : 0;
    endfunction

    function void check_batch(svb_batch batch);
      svb_column column;
      byte unsigned expected[$];
      string where;

      column = batch.column;
      where = $sformatf("gather batch %0d (column %0d)", batch.id, column.id);
      if (batch.offsets.size() != batch.views.size()) begin
        fail($sformatf("%s: %0d offsets for %0d views", where, batch.offsets.size(), batch.views.size()));
        return;
      end

      foreach (batch.views[v]) begin
        svb_gather_view gather;
        int unsigned length;
        bit flagged;
        gather = batch.views[v];
        length = gather.view[31:0];
        flagged = batch.flags[v];
        gather_views++;
        if (flagged) gather_flagged++;

        if (length <= SHORT_BYTES) begin
          if (flagged) begin
            fail($sformatf("%s: view %0d of length %0d is short but flagged", where, v, length));
            return;
          end
          for (int b = 0; b < length; b++) expected.push_back(gather.view[32 + 8 * b +: 8]);
        end else if (length > column.limit) begin
          // over the limit: no bytes, with or without a flag
        end else begin
          string reason;
          int outcome;
          outcome = gather_outcome(column, gather, reason);
          if (outcome == 2) begin
            gather_required_flags++;
            if (!flagged) begin
              fail($sformatf("%s: view %0d (%h) not flagged, expected a flag: %s", where, v, gather.view, reason));
              return;
            end
          end else if (outcome == 1) begin
            gather_required_reads++;
            if (flagged) begin
              fail($sformatf("%s: view %0d (%h) flagged, expected its bytes: %s", where, v, gather.view, reason));
              return;
            end
          end
          if (!flagged) begin
            svb_buffer holder;
            int unsigned number;
            number = gather.view[95:64] - column.base;
            holder = column.buffers[number];
            for (int b = 0; b < length; b++) expected.push_back(holder.data[gather.view[127:96] + b]);
            if (gather.after_payload_end) begin
              column.readable_after_end[number] = 1;
              if (column.readable_after_end.size() > SLOT_TOTAL) begin
                fail($sformatf("%s: view %0d read buffer n=%0d, making %0d buffers readable after the column end with %0d slots", where, v, number, column.readable_after_end.size(), SLOT_TOTAL));
                return;
              end
            end
          end
        end

        if (batch.offsets[v] != expected.size()) begin
          fail($sformatf("%s: view %0d (%h) offset %0d expected %0d, flag %0d", where, v, gather.view, batch.offsets[v], expected.size(), flagged));
          return;
        end
      end

      if (batch.data.size() != expected.size()) begin
        fail($sformatf("%s: %0d gathered bytes, expected %0d", where, batch.data.size(), expected.size()));
        return;
      end
      foreach (expected[b])
        if (batch.data[b] != expected[b]) begin
          fail($sformatf("%s: gathered byte %0d is %h, expected %h", where, b, batch.data[b], expected[b]));
          return;
        end
      gather_bytes += expected.size();
      batches_checked++;
    endfunction

    function string pending();
      string text;
      text = "";
      foreach (columns[c])
        if (!columns[c].checked)
          text = {text, $sformatf(" column %0d (input %0d, views %0d of %0d, buffer list %0d);", columns[c].id,
                                  columns[c].input_done, columns[c].view_count, columns[c].strings.size(), columns[c].payload_done)};
      foreach (batches[b])
        if (!batches[b].checked)
          text = {text, $sformatf(" batch %0d (views %0d, input %0d, data %0d bytes done %0d, offsets %0d done %0d);", b,
                                  batches[b].views.size(), batches[b].input_done, batches[b].data.size(), batches[b].data_done,
                                  batches[b].offsets.size(), batches[b].offsets_done)};
      return text;
    endfunction

    // END OF RUN

    function void finish();
      foreach (columns[c])
        if (!columns[c].checked) begin
          fail($sformatf("column %0d not complete at the end (views %0d of %0d, buffer list %0d)", columns[c].id, columns[c].view_count, columns[c].strings.size(), columns[c].payload_done));
          return;
        end
      foreach (batches[b])
        if (!batches[b].checked) begin
          fail($sformatf("gather batch %0d not complete at the end (data %0d, offsets %0d)", b, batches[b].data_done, batches[b].offsets_done));
          return;
        end
    endfunction

    function void report();
      $display("SCOREBOARD columns %0d, views %0d (long %0d), buffers %0d, empty buffers %0d", columns_checked, views_checked, long_views_checked, buffers_checked, empty_buffers_checked);
      $display("SCOREBOARD gather batches %0d, bytes %0d, required flags %0d, required reads %0d, largest length lead %0d", batches_checked, gather_bytes, gather_required_flags, gather_required_reads, max_lead);
      $display("SCOREBOARD payload beats with 0/1/2/3 starts: %0d %0d %0d %0d", starts_per_beat[0], starts_per_beat[1], starts_per_beat[2], starts_per_beat[3]);
    endfunction

  endclass

endpackage
