// Descriptor table with its write queues and the gather look-up port.
module svb_descriptor_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [6:0]        column_number,

  // Grants and slice messages
  input  logic [3:0]        grant_valid,
  input  logic [3:0][17:0]  grant_index,
  input  logic [3:0]        message_valid,
  input  logic [3:0][1:0]   message_op,
  input  logic [3:0][17:0]  message_index,
  input  logic [3:0][2:0]   message_slot,
  input  logic [3:0][10:0]  message_fill,

  // Look-up
  input  logic              lookup_valid,
  input  logic [7:0]        lookup_address,
  output logic              lookup_accept,
  output logic [33:0]       lookup_entry,

  // BIST
  input  logic              bist_mode,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic [33:0]       bist_wdata,
  output logic [33:0]       bist_rdata
);

  localparam logic [1:0] KIND_GRANT = 2'd0;
  localparam logic [1:0] KIND_OPEN = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;
  localparam int         WRITE_WIDTH = 2 + 18 + 3 + 11;

  // WRITE QUEUES
  // One queue of four for each slice keeps a grant ahead of the open that
  // follows it. Sixteen entries in all.
  logic [3:0]                   queue_valid;
  logic [3:0][WRITE_WIDTH-1:0]  queue_head;
  logic [3:0]                   queue_pop;
  logic [3:0][2:0]              queue_count;

  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    logic [3:0][WRITE_WIDTH-1:0] entries;
    logic [1:0]                  write_pointer;
    logic [1:0]                  read_pointer;
    logic [2:0]                  count;
    logic                        message_write;
    logic [WRITE_WIDTH-1:0]      grant_word;
    logic [WRITE_WIDTH-1:0]      message_word;
    logic [1:0]                  pushes;

    assign message_write = message_valid[slice] && (message_op[slice] != 2'd2);
    assign grant_word = {KIND_GRANT, grant_index[slice], 3'd0, 11'd0};
    assign message_word = {(message_op[slice] == 2'd0) ? KIND_OPEN : KIND_CLOSE, message_index[slice],
                           message_slot[slice], message_fill[slice]};
    assign pushes = 2'(grant_valid[slice]) + 2'(message_write);

    always_ff @(posedge clk) begin
      if (grant_valid[slice])
        entries[write_pointer] <= grant_word;
      if (message_write)
        entries[write_pointer + 2'(grant_valid[slice])] <= message_word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        write_pointer <= write_pointer + pushes;
        read_pointer <= read_pointer + 2'(queue_pop[slice]);
        count <= count + 3'(pushes) - 3'(queue_pop[slice]);
        assert (count + 3'(pushes) - 3'(queue_pop[slice]) <= 3'd4)
          else $error("descriptor write queue of slice %0d overflowed", slice);
      end
    end

    assign queue_valid[slice] = count != 3'd0;
    assign queue_count[slice] = count;
    assign queue_head[slice] = entries[read_pointer];
  end

  // PORT ARBITRATION
  // Writes go first, from the fullest queue, then one look-up. Equal
  // queues take turns. A slice that rolls over twice in a few cycles
  // pushes six writes, which a plain round robin would let overflow.
  logic [1:0] last_writer;
  logic [1:0] writer;
  logic       writing;

  assign writing = queue_valid != 4'b0000;

  // Every pair of queues is compared at once. A queue wins over another
  // when it holds more, or as much and comes first after the last writer.
  logic [3:0] wins;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [1:0] rank;
      rank = 2'(slice) - last_writer - 2'd1;
      wins[slice] = queue_valid[slice];
      for (int other = 0; other < 4; other++) begin
        logic [1:0] other_rank;
        other_rank = 2'(other) - last_writer - 2'd1;
        if (other != slice) begin
          if (queue_count[other] > queue_count[slice]
              || (queue_count[other] == queue_count[slice] && other_rank < rank))
            wins[slice] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    writer = last_writer;
    for (int slice = 0; slice < 4; slice++) begin
      if (wins[slice])
        writer = 2'(slice);
    end
  end

  assign queue_pop = wins;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_writer <= 2'd3;
    else if (writing)
      last_writer <= writer;
  end

  assign lookup_accept = lookup_valid && !writing;

  // ENTRY FORMAT
  // open, slice, slot, fill, index bits 17:8, column number
  logic [WRITE_WIDTH-1:0] head;
  logic [1:0]             head_kind;
  logic [17:0]            head_index;
  logic [2:0]             head_slot;
  logic [10:0]            head_fill;
  logic [33:0]            write_entry;

  always_comb begin
    head = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (wins[slice])
        head = head | queue_head[slice];
    end
  end
  assign head_kind = head[WRITE_WIDTH-1 -: 2];
  assign head_index = head[31:14];
  assign head_slot = head[13:11];
  assign head_fill = head[10:0];
  assign write_entry = {head_kind == KIND_OPEN, writer, head_slot, head_fill, head_index[17:8], column_number};

  // MACRO
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [33:0] ram_rdata;

  assign ram_ce = writing || lookup_accept;
  assign ram_we = writing;
  assign ram_addr = writing ? head_index[7:0] : lookup_address;

  svb_ram_256x34 u_table (
    .clk        (clk),
    .ce         (ram_ce),
    .we         (ram_we),
    .addr       (ram_addr),
    .wdata      (write_entry),
    .rdata      (ram_rdata),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata = ram_rdata;

  // Read data is registered before any check
  logic read_pending;
  logic entry_enable;
  logic entry_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= lookup_accept;
  end

  assign entry_enable = read_pending;

  svb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    lookup_entry <= ram_rdata;
  end

endmodule
