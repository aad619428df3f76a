// Register ring node of the block, on the ring clock.
module svb_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // Ring pins
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [3:0]  ring_in_node,
  input  logic [5:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [3:0]  ring_out_node,
  output logic [5:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  // Configuration handshake with the core
  input  logic        fetch_request,
  output logic        fetch_acknowledge,
  output logic        ring_ready,
  output logic        hold_enable,
  output logic [15:0] hold_max_length,
  output logic [31:0] hold_index_base,
  input  logic [31:0] status_word,
  input  logic [31:0] gather_status_word,
  input  logic [1:0]  mbist_status_word,
  output logic        mbist_start
);

  localparam logic [3:0]  NODE_ID = 4'd2;
  localparam logic [31:0] ID_VALUE = 32'h5356_4201;
  localparam logic [5:0]  ADDRESS_ID = 6'h00;
  localparam logic [5:0]  ADDRESS_CTRL = 6'h01;
  localparam logic [5:0]  ADDRESS_MAX_LENGTH = 6'h02;
  localparam logic [5:0]  ADDRESS_INDEX_BASE = 6'h03;
  localparam logic [5:0]  ADDRESS_STATUS = 6'h04;
  localparam logic [5:0]  ADDRESS_GATHER_STATUS = 6'h05;
  localparam logic [5:0]  ADDRESS_MBIST_STATUS = 6'h06;

  // INPUT REGISTERS
  logic        packet_valid;
  logic        packet_write;
  logic        packet_done;
  logic [3:0]  packet_node;
  logic [5:0]  packet_addr;
  logic [31:0] packet_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      packet_valid <= 1'b0;
    else
      packet_valid <= ring_in_valid;
  end

  always_ff @(posedge clk) begin
    packet_write <= ring_in_write;
    packet_done <= ring_in_done;
    packet_node <= ring_in_node;
    packet_addr <= ring_in_addr;
    packet_data <= ring_in_data;
  end

  // REGISTERS
  logic [1:0]  control;
  logic [15:0] max_length;
  logic [31:0] index_base;
  logic [31:0] status;
  logic [31:0] gather_status;
  logic [1:0]  mbist_status;
  logic        served;
  logic        write_hit;
  logic [31:0] read_value;

  assign served = packet_valid && (packet_node == NODE_ID) && !packet_done;
  assign write_hit = served && packet_write;

  always_comb begin
    case (packet_addr)
      ADDRESS_ID:            read_value = ID_VALUE;
      ADDRESS_CTRL:          read_value = {30'd0, control};
      ADDRESS_MAX_LENGTH:    read_value = {16'd0, max_length};
      ADDRESS_INDEX_BASE:    read_value = index_base;
      ADDRESS_STATUS:        read_value = status;
      ADDRESS_GATHER_STATUS: read_value = gather_status;
      ADDRESS_MBIST_STATUS:  read_value = {30'd0, mbist_status};
      default:               read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b01;
      max_length <= 16'h0400;
      index_base <= 32'd0;
    end else if (write_hit) begin
      if (packet_addr == ADDRESS_CTRL)
        control <= packet_data[1:0];
      if (packet_addr == ADDRESS_MAX_LENGTH)
        max_length <= packet_data[15:0];
      if (packet_addr == ADDRESS_INDEX_BASE)
        index_base <= packet_data;
    end
  end

  assign mbist_start = control[1];

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= packet_valid;
  end

  always_ff @(posedge clk) begin
    ring_out_write <= packet_write;
    ring_out_done <= packet_done || served;
    ring_out_node <= packet_node;
    ring_out_addr <= packet_addr;
    ring_out_data <= (served && !packet_write) ? read_value : packet_data;
  end

  // CONFIGURATION HANDSHAKE
  // The holding register changes only while the acknowledge is low, so the
  // core samples it stable. It has no reset for the same reason.
  logic request_seen;

  svb_sync2 u_request_sync (
    .clk (clk),
    .d   (fetch_request),
    .q   (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_acknowledge <= 1'b0;
      ring_ready <= 1'b0;
      status <= '0;
      gather_status <= '0;
      mbist_status <= '0;
    end else begin
      ring_ready <= 1'b1;
      if (request_seen && !fetch_acknowledge) begin
        fetch_acknowledge <= 1'b1;
        status <= status_word;
        gather_status <= gather_status_word;
        mbist_status <= mbist_status_word;
      end else if (!request_seen && fetch_acknowledge) begin
        fetch_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && request_seen && !fetch_acknowledge) begin
      hold_enable <= control[0];
      hold_max_length <= max_length;
      hold_index_base <= index_base;
    end
  end

endmodule
