// Gather path that checks requests, reads their bytes and queues the beats.
module svb_gather_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Requests
  input  logic             request_valid,
  input  logic [2:0]       request_slot,
  input  logic [17:0]      request_index,
  input  logic [9:0]       request_offset,
  input  logic [10:0]      request_length,
  output logic             request_credit,

  // Slot state
  input  logic [7:0]       owner_valid,
  input  logic [7:0][17:0] owner_index,
  input  logic [7:0][10:0] fill,
  input  logic [7:0][10:0] committed,
  input  logic             open_event,
  input  logic [2:0]       open_slot,
  output logic             reserved_valid,
  output logic [2:0]       reserved_slot,
  output logic             gather_increment,
  output logic [2:0]       gather_increment_slot,
  output logic             gather_decrement,
  output logic [2:0]       gather_decrement_slot,
  output logic             flush_req,
  output logic [2:0]       flush_slot,

  // Bank read
  output logic             read_request,
  output logic [7:0]       read_row [2],
  input  logic             read_grant,
  input  logic [255:0]     bank_data,

  // Gather FIFO
  input  logic             pull,
  input  logic             pop,
  output logic             head_valid,
  output logic [255:0]     head_data,
  output logic [5:0]       head_count,
  output logic             head_last,
  output logic             head_flag,
  output logic             beat_added
);

  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_FLAG,
    ISSUE_WAIT,
    ISSUE_READ,
    ISSUE_TAIL
  } issue_state_t;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_TAIL = 2'd1;
  localparam logic [1:0] OP_FLAG = 2'd2;

  // REQUEST QUEUE
  logic              queue_valid;
  logic [41:0]       queue_entry;
  logic [2:0]        queue_slot;
  logic [17:0]       queue_index;
  logic [9:0]        queue_offset;
  logic [10:0]       queue_length;
  logic              queue_pop;

  svb_flop_fifo #(
    .ENTRIES (4),
    .WIDTH   (42)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (request_valid),
    .push       (request_valid),
    .push_data  ({request_length, request_offset, request_index, request_slot}),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_entry)
  );

  assign {queue_length, queue_offset, queue_index, queue_slot} = queue_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_credit <= 1'b0;
    else
      request_credit <= queue_pop;
  end

  // CHECK
  logic [11:0]       queue_stop;
  logic              check_pass;

  assign queue_stop = {2'b00, queue_offset} + {1'b0, queue_length};
  assign check_pass = owner_valid[queue_slot] && (owner_index[queue_slot] == queue_index)
                      && (queue_stop <= {1'b0, fill[queue_slot]}) && (queue_length != 11'd0);

  // CHECKED REQUEST
  logic              checked_valid;
  logic              checked_pass;
  logic              checked_empty;
  logic [2:0]        checked_slot;
  logic [9:0]        checked_offset;
  logic [10:0]       checked_length;
  logic              opened_last;
  logic [2:0]        opened_last_slot;
  logic              checked_cancel;
  logic              checked_pass_now;
  logic              checked_take;
  issue_state_t      issue_state;

  // A slot opened while its check was in flight now holds another buffer
  assign checked_cancel = opened_last && (opened_last_slot == checked_slot);
  assign checked_pass_now = checked_pass && !checked_cancel;
  logic              issue_finishing;
  logic              checked_ready;

  assign checked_take = checked_valid && ((issue_state == ISSUE_IDLE) || issue_finishing);
  assign queue_pop = queue_valid && (!checked_valid || checked_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
      checked_pass <= 1'b0;
      opened_last <= 1'b0;
    end else begin
      opened_last <= open_event;
      if (queue_pop) begin
        checked_valid <= 1'b1;
        checked_pass <= check_pass;
      end else begin
        if (checked_take)
          checked_valid <= 1'b0;
        checked_pass <= checked_pass_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    opened_last_slot <= open_slot;
    if (queue_pop) begin
      checked_empty <= (queue_length == 11'd0);
      checked_slot <= queue_slot;
      checked_offset <= queue_offset;
      checked_length <= queue_length;
    end
  end

  assign reserved_valid = checked_valid && checked_pass;
  assign reserved_slot = checked_slot;

  // ISSUE
  // A credit comes back with the pull, which pops the FIFO in the same
  // cycle, so an operation may take the credit at once; it reaches the
  // FIFO two cycles later. A failed request gives as many flagged beats
  // as its length would fill, so that the merger may pull every beat of a
  // view without waiting for the first.
  logic [2:0]        slot;
  logic [10:0]       stop;
  logic [3:0]        shift;
  logic              swap;
  logic [7:0]        row_base;
  logic [5:0]        reads_left;
  logic              first_read;
  logic              tail_needed;
  logic              solo;
  logic [10:0]       remaining;
  logic              flush_asked;
  logic              flag_bit;
  logic [2:0]        credits;
  logic              credit_free;

  logic [5:0]        first_word;
  logic [5:0]        last_word;
  logic [5:0]        read_count;
  logic [5:0]        beat_total;
  logic [10:0]       checked_stop;

  assign checked_stop = {1'b0, checked_offset} + checked_length;
  assign first_word = checked_offset[9:4];
  assign last_word = 6'((checked_stop - 11'd1) >> 4);
  assign read_count = 6'((last_word - first_word) >> 1) + 6'd1;
  assign beat_total = 6'((checked_length + 11'd31) >> 5);

  logic              bytes_ready;
  logic              op_issue;
  logic [1:0]        op_kind;
  logic              op_emit;
  logic              beat_last_now;
  logic [5:0]        beat_count_now;

  assign credit_free = (credits != 3'd0) || pull;
  assign bytes_ready = (committed[slot] >= stop);
  assign checked_ready = (committed[checked_slot] >= checked_stop);
  assign beat_last_now = (remaining <= 11'd32);
  assign beat_count_now = beat_last_now ? remaining[5:0] : 6'd32;

  always_comb begin
    read_request = 1'b0;
    op_issue = 1'b0;
    op_kind = OP_READ;
    op_emit = 1'b0;
    case (issue_state)
      ISSUE_FLAG: begin
        op_issue = credit_free;
        op_kind = OP_FLAG;
        op_emit = 1'b1;
      end
      ISSUE_READ: begin
        read_request = credit_free;
        op_issue = read_grant;
        op_kind = OP_READ;
        op_emit = !first_read || solo;
      end
      ISSUE_TAIL: begin
        op_issue = credit_free;
        op_kind = OP_TAIL;
        op_emit = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign read_row[1] = row_base;
  assign read_row[0] = row_base + {7'd0, swap};

  // The next request is taken in the cycle that the current one ends
  always_comb begin
    case (issue_state)
      ISSUE_FLAG: issue_finishing = op_issue && beat_last_now;
      ISSUE_TAIL: issue_finishing = op_issue;
      ISSUE_READ: issue_finishing = read_grant && (reads_left == 6'd1) && !tail_needed;
      default: issue_finishing = 1'b0;
    endcase
  end

  assign gather_increment = checked_take && checked_pass_now;
  assign gather_increment_slot = checked_slot;
  assign gather_decrement = (issue_state == ISSUE_READ) && read_grant && (reads_left == 6'd1);
  assign gather_decrement_slot = slot;
  assign flush_req = (issue_state == ISSUE_WAIT) && !bytes_ready && !flush_asked;
  assign flush_slot = slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
      flush_asked <= 1'b0;
      credits <= 3'd4;
    end else begin
      if (checked_take) begin
        flush_asked <= 1'b0;
        if (!checked_pass_now)
          issue_state <= ISSUE_FLAG;
        else if (checked_ready)
          issue_state <= ISSUE_READ;
        else
          issue_state <= ISSUE_WAIT;
      end else begin
        case (issue_state)
          ISSUE_FLAG: begin
            if (op_issue && beat_last_now)
              issue_state <= ISSUE_IDLE;
          end
          ISSUE_WAIT: begin
            if (flush_req)
              flush_asked <= 1'b1;
            if (bytes_ready)
              issue_state <= ISSUE_READ;
          end
          ISSUE_READ: begin
            if (read_grant && (reads_left == 6'd1))
              issue_state <= tail_needed ? ISSUE_TAIL : ISSUE_IDLE;
          end
          ISSUE_TAIL: begin
            if (op_issue)
              issue_state <= ISSUE_IDLE;
          end
          default: begin
            issue_state <= ISSUE_IDLE;
          end
        endcase
      end

      if (op_issue && op_emit && !pull)
        credits <= credits - 3'd1;
      else if (pull && !(op_issue && op_emit))
        credits <= credits + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (checked_take) begin
      slot <= checked_slot;
      stop <= checked_stop;
      shift <= checked_offset[3:0];
      swap <= checked_offset[4];
      row_base <= {checked_slot, checked_offset[9:5]};
      reads_left <= read_count;
      first_read <= 1'b1;
      solo <= (read_count == 6'd1);
      tail_needed <= (beat_total == read_count) && (read_count != 6'd1);
      remaining <= checked_length;
      flag_bit <= !checked_empty;
    end else if (op_issue) begin
      if (op_kind == OP_READ) begin
        row_base <= row_base + 8'd1;
        reads_left <= reads_left - 6'd1;
        first_read <= 1'b0;
      end
      if (op_emit)
        remaining <= remaining - {5'd0, beat_count_now};
    end
  end

  // READ DATA TAGS
  logic              tag_valid [2];
  logic [1:0]        tag_kind [2];
  logic              tag_emit [2];
  logic [5:0]        tag_count [2];
  logic              tag_last [2];
  logic              tag_flag [2];
  logic [3:0]        tag_shift [2];
  logic              tag_swap [2];
  logic              tag_solo [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
    end else begin
      tag_valid[0] <= op_issue;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (op_issue) begin
      tag_kind[0] <= op_kind;
      tag_emit[0] <= op_emit;
      tag_count[0] <= (op_kind == OP_FLAG) ? 6'd0 : beat_count_now;
      tag_last[0] <= beat_last_now;
      tag_flag[0] <= (op_kind == OP_FLAG) && flag_bit;
      tag_shift[0] <= shift;
      tag_swap[0] <= swap;
      tag_solo[0] <= solo;
    end
    if (tag_valid[0]) begin
      tag_kind[1] <= tag_kind[0];
      tag_emit[1] <= tag_emit[0];
      tag_count[1] <= tag_count[0];
      tag_last[1] <= tag_last[0];
      tag_flag[1] <= tag_flag[0];
      tag_shift[1] <= tag_shift[0];
      tag_swap[1] <= tag_swap[0];
      tag_solo[1] <= tag_solo[0];
    end
  end

  // ALIGN
  logic [255:0]      current;
  logic [255:0]      previous;
  logic [511:0]      window;
  logic [255:0]      aligned;
  logic              beat_push;

  assign current = tag_swap[1] ? {bank_data[127:0], bank_data[255:128]} : bank_data;

  always_comb begin
    case (tag_kind[1])
      OP_READ: window = tag_solo[1] ? {256'd0, current} : {current, previous};
      OP_TAIL: window = {256'd0, previous};
      default: window = '0;
    endcase
  end

  assign aligned = window[{2'b00, tag_shift[1], 3'b000} +: 256];
  assign beat_push = tag_valid[1] && tag_emit[1];

  always_ff @(posedge clk) begin
    if (tag_valid[1] && (tag_kind[1] == OP_READ))
      previous <= current;
  end

  // GATHER FIFO
  logic [263:0]      head_entry;

  svb_flop_fifo #(
    .ENTRIES (4),
    .WIDTH   (264)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (beat_push),
    .push       (beat_push),
    .push_data  ({tag_flag[1], tag_last[1], tag_count[1], aligned}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_entry)
  );

  assign {head_flag, head_last, head_count, head_data} = head_entry;

  // A beat is announced as its operation issues, two cycles before it
  // enters the FIFO, because no pull can pop it sooner than four cycles
  // after the issue.
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_added <= 1'b0;
    else
      beat_added <= op_issue && op_emit;
  end

endmodule
