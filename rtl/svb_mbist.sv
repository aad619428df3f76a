// March C- memory BIST controller for a group of identical macros.
module svb_mbist #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 64,
  parameter int COUNT      = 1,
  parameter bit TWO_PORT   = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [COUNT*DATA_WIDTH-1:0] rdata,
  output logic                        ce,
  output logic                        we,
  output logic [ADDR_WIDTH-1:0]       addr,
  output logic [DATA_WIDTH-1:0]       wdata,
  output logic                        re,
  output logic [ADDR_WIDTH-1:0]       raddr,
  output logic                        done,
  output logic                        fail
);

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDRESS = {ADDR_WIDTH{1'b1}};

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISHED
  } state_t;

  state_t                state;
  logic [2:0]            element;          // March element 0 to 5
  logic                  write_phase;      // second operation of a read-write pair
  logic [ADDR_WIDTH-1:0] address;
  logic [1:0]            drain_count;

  logic                  element_writes_only;
  logic                  element_reads_only;
  logic                  element_descends;
  logic                  read_value;
  logic                  write_value;
  logic                  issue_read;
  logic                  issue_write;
  logic                  address_done;
  logic                  last_address;

  logic                  compare_valid;
  logic                  compare_value;
  logic [COUNT-1:0]      mismatch;

  // ELEMENT DECODE
  always_comb begin
    element_writes_only = (element == 3'd0);
    element_reads_only = (element == 3'd5);
    element_descends = (element == 3'd3) || (element == 3'd4);
    read_value = (element == 3'd2) || (element == 3'd4);
    write_value = (element == 3'd1) || (element == 3'd3);
  end

  assign issue_read = (state == RUN) && !element_writes_only && !write_phase;
  assign issue_write = (state == RUN) && (element_writes_only || write_phase);
  assign address_done = element_writes_only || element_reads_only || write_phase;
  assign last_address = element_descends ? (address == '0) : (address == LAST_ADDRESS);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      state <= IDLE;
      element <= 3'd0;
      write_phase <= 1'b0;
      address <= '0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          state <= RUN;
        end
        RUN: begin
          if (!element_writes_only && !element_reads_only)
            write_phase <= !write_phase;
          if (address_done) begin
            if (last_address) begin
              if (element == 3'd5) begin
                state <= DRAIN;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
              end
            end else begin
              address <= element_descends ? address - 1'b1 : address + 1'b1;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2)
            state <= FINISHED;
        end
        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // MACRO PORT
  always_comb begin
    wdata = {DATA_WIDTH{write_value}};
    raddr = address;
    addr = address;
    if (TWO_PORT) begin
      ce = 1'b0;
      we = issue_write;
      re = issue_read;
    end else begin
      ce = issue_read || issue_write;
      we = issue_write;
      re = 1'b0;
    end
  end

  // COMPARE
  // The read data is compared straight off the macro outputs, so the BIST
  // needs no copy of the wide capture registers of the functional path.
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      compare_valid <= 1'b0;
      compare_value <= 1'b0;
    end else begin
      compare_valid <= issue_read;
      compare_value <= read_value;
    end
  end

  always_comb begin
    for (int index = 0; index < COUNT; index++)
      mismatch[index] = compare_valid && (rdata[index*DATA_WIDTH +: DATA_WIDTH] != {DATA_WIDTH{compare_value}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !start)
      fail <= 1'b0;
    else if (|mismatch)
      fail <= 1'b1;
  end

  assign done = (state == FINISHED);

endmodule
