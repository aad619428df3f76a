// Scan shift of a routed netlist through every chain at once.
`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_chains.svh"

`ifdef SCAN_TOP
  localparam string LEVEL = "svb_top";
  localparam int PORTS = 72;
`else
  localparam string LEVEL = "svb_slice";
  localparam int PORTS = 16;
`endif

  // Bits checked on each chain after its first flushed bit, and the shift
  // clock period of the shift constraints (10 ns).
  localparam int PATTERN = 128;
  localparam realtime PERIOD = 10.0;
  localparam int REPORTS_A_CHAIN = 3;

  function automatic int longest();
    int found = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      if (SCAN_LENGTH[chain] > found)
        found = SCAN_LENGTH[chain];
    return found;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  // DUT
  // Shift: test_mode and scan_en high, resets released, BIST off, every
  // other input held at 0. The tester drives all clocks from one source.
  logic             clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

`ifdef SCAN_TOP
  svb_top dut (
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .clk_ring      (clk),
    .rst_ring_n    (1'b1),
    .in_tvalid     (1'b0),
    .in_tready     (),
    .in_tdata      (256'd0),
    .in_tkeep      (32'd0),
    .in_tlast      (1'b0),
    .in_tuser      (70'd0),
    .vw_tvalid     (),
    .vw_tready     (1'b0),
    .vw_tdata      (),
    .vw_tuser      (),
    .vw_tlast      (),
    .pl_tvalid     (),
    .pl_tready     (1'b0),
    .pl_tdata      (),
    .pl_tkeep      (),
    .pl_tlast      (),
    .pl_tuser      (),
    .ring_in_valid (1'b0),
    .ring_in_write (1'b0),
    .ring_in_done  (1'b0),
    .ring_in_node  (4'd0),
    .ring_in_addr  (6'd0),
    .ring_in_data  (32'd0),
    .ring_out_valid(),
    .ring_out_write(),
    .ring_out_done (),
    .ring_out_node (),
    .ring_out_addr (),
    .ring_out_data (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (),
    .mbist_fail    ()
  );
`else
  svb_slice dut (
    .clk_core        (clk),
    .rst_core_n      (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_en        (1'b0),
    .mbist_start     (1'b0),
    .mbist_done      (),
    .mbist_fail      (),
    .cfg_limit       (11'd0),
    .cfg_index_base  (32'd0),
    .col_start       (1'b0),
    .col_end         (1'b0),
    .col_done        (),
    .lane_valid      (1'b0),
    .lane_data       (256'd0),
    .lane_first      (5'd0),
    .lane_count      (6'd0),
    .lane_start      (1'b0),
    .lane_end        (1'b0),
    .lane_length     (16'd0),
    .lane_seq        (9'd0),
    .lane_credit     (),
    .load_bytes      (),
    .grant_valid     (1'b0),
    .grant_index     (18'd0),
    .refill_req      (),
    .tbl_valid       (),
    .tbl_op          (),
    .tbl_index       (),
    .tbl_slot        (),
    .tbl_fill        (),
    .view_valid      (),
    .view_data       (),
    .view_seq        (),
    .gq_valid        (1'b0),
    .gq_slot         (3'd0),
    .gq_index        (18'd0),
    .gq_offset       (10'd0),
    .gq_length       (11'd0),
    .gq_credit       (),
    .rt_pull         (1'b0),
    .rt_pull_kind    (1'b0),
    .rt_valid        (),
    .rt_kind         (),
    .rt_data         (),
    .rt_count        (),
    .rt_last         (),
    .rt_flag         (),
    .rt_index        (),
    .rt_drain_avail  (),
    .rt_drain_last   (),
    .rt_gather_avail ()
  );
`endif

  // SHIFT AND CHECK
  // In each low phase the bench reads scan_out, then sets scan_in. After k
  // rising edges a chain of length L shows the bit set before edge k - L + 1,
  // that is pattern[k - L]. One cycle earlier it still shows the unknown start
  // of its first flop, which no shorter path would.
  bit [CYCLES-1:0] pattern [SCAN_CHAINS];
  int              wrong [SCAN_CHAINS];
  int              checked;
  int              failures;

  initial begin
    logic got;
    logic expected;
    int   chain;
    int   port;
    int   length;
    string names;

    if (SCAN_CHAINS == 0 || SCAN_CHAINS > PORTS)
      $fatal(1, "FAIL %s: the table has %0d chains for %0d scan ports", LEVEL, SCAN_CHAINS, PORTS);
    for (chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_INDEX[chain] < 0 || SCAN_INDEX[chain] >= PORTS || SCAN_LENGTH[chain] < 1)
        $fatal(1, "FAIL %s: bad table row %0d", LEVEL, chain);
      for (int bit_index = 0; bit_index < CYCLES; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1, 0);
      wrong[chain] = 0;
    end
    checked = 0;
    failures = 0;
    names = "";
    $display("%s: shifting %0d chains for %0d cycles, longest chain %0d flops", LEVEL, SCAN_CHAINS, CYCLES, longest());

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      for (chain = 0; chain < SCAN_CHAINS; chain++) begin
        port = SCAN_INDEX[chain];
        length = SCAN_LENGTH[chain];
        got = scan_out[port];
        if (cycle == length - 1 && got !== 1'bx) begin
          wrong[chain]++;
          if (wrong[chain] <= REPORTS_A_CHAIN)
            $error("%s scan_out[%0d]: %b after %0d edges, before the traced length %0d could flush its start",
                   LEVEL, port, got, cycle, length);
        end
        if (cycle >= length && cycle < length + PATTERN) begin
          expected = pattern[chain][cycle - length] ^ SCAN_INVERT[chain];
          checked++;
          if (got !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORTS_A_CHAIN)
              $error("%s scan_out[%0d]: %b after %0d edges, expected %b (bit %0d shifted in, %s)",
                     LEVEL, port, got, cycle, expected, cycle - length,
                     SCAN_INVERT[chain] ? "inverted" : "straight");
          end
        end
        scan_in[port] = pattern[chain][cycle];
      end
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    for (chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (wrong[chain] != 0) begin
        failures++;
        names = {names, $sformatf(" scan_out[%0d]", SCAN_INDEX[chain])};
        $display("%s scan_out[%0d]: %0d of %0d bits wrong (length %0d, %s)", LEVEL, SCAN_INDEX[chain],
                 wrong[chain], PATTERN + 1, SCAN_LENGTH[chain], SCAN_INVERT[chain] ? "inverting" : "straight");
      end
    end
    if (failures != 0 || checked != SCAN_CHAINS * PATTERN)
      $fatal(1, "FAIL scan shift of %s: %0d of %0d chains wrong, %0d bits checked:%s", LEVEL, failures,
             SCAN_CHAINS, checked, names);
    $display("PASS scan shift of %s: %0d chains, %0d to %0d flops, %0d bits checked", LEVEL, SCAN_CHAINS,
             shortest(), longest(), checked);
    $finish;
  end

  function automatic int shortest();
    int found = SCAN_LENGTH[0];
    for (int chain = 1; chain < SCAN_CHAINS; chain++)
      if (SCAN_LENGTH[chain] < found)
        found = SCAN_LENGTH[chain];
    return found;
  endfunction

endmodule
