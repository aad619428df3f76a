// Four-state reset of the routed top with its four slices.
`timescale 1ns/1ps

module reset_tb;

  // Clock periods of the interface note, the cycles that the resets are held
  // for, and the cycles after release before and while the outputs are checked.
  localparam realtime CORE_PERIOD = 0.943;
  localparam realtime RING_PERIOD = 5.0;
  localparam int      RESET_RING_CYCLES = 8;
  localparam int      SETTLE_RING_CYCLES = 6;
  localparam int      CHECK_RING_CYCLES = 60;

  // DUT
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;

  wire          in_tready;
  wire          vw_tvalid;
  wire [511:0]  vw_tdata;
  wire [3:0]    vw_tuser;
  wire          vw_tlast;
  wire          pl_tvalid;
  wire [255:0]  pl_tdata;
  wire [31:0]   pl_tkeep;
  wire          pl_tlast;
  wire [123:0]  pl_tuser;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire          ring_out_done;
  wire [3:0]    ring_out_node;
  wire [5:0]    ring_out_addr;
  wire [31:0]   ring_out_data;
  wire [71:0]   scan_out;
  wire          mbist_done;
  wire          mbist_fail;

  svb_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .in_tvalid     (1'b0),
    .in_tready     (in_tready),
    .in_tdata      (256'd0),
    .in_tkeep      (32'd0),
    .in_tlast      (1'b0),
    .in_tuser      (70'd0),
    .vw_tvalid     (vw_tvalid),
    .vw_tready     (1'b1),
    .vw_tdata      (vw_tdata),
    .vw_tuser      (vw_tuser),
    .vw_tlast      (vw_tlast),
    .pl_tvalid     (pl_tvalid),
    .pl_tready     (1'b1),
    .pl_tdata      (pl_tdata),
    .pl_tkeep      (pl_tkeep),
    .pl_tlast      (pl_tlast),
    .pl_tuser      (pl_tuser),
    .ring_in_valid (1'b0),
    .ring_in_write (1'b0),
    .ring_in_done  (1'b0),
    .ring_in_node  (4'd0),
    .ring_in_addr  (6'd0),
    .ring_in_data  (32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done (ring_out_done),
    .ring_out_node (ring_out_node),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (72'd0),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // The ring clock starts a little later, so the two never share an edge.
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  initial begin
    #(0.3);
    forever #(RING_PERIOD / 2) clk_ring = !clk_ring;
  end

  // CONTROL OUTPUTS
  // The data, user, keep and ring packet fields are qualified by a valid and
  // may stay unknown while it is low. scan_out is shift data.
  localparam int CONTROLS = 10;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "in_tready", "vw_tvalid", "vw_tlast", "pl_tvalid", "pl_tlast",
    "ring_out_valid", "ring_out_write", "ring_out_done", "mbist_done", "mbist_fail"};
  wire control [CONTROLS];
  assign control[0] = in_tready;
  assign control[1] = vw_tvalid;
  assign control[2] = vw_tlast;
  assign control[3] = pl_tvalid;
  assign control[4] = pl_tlast;
  assign control[5] = ring_out_valid;
  assign control[6] = ring_out_write;
  assign control[7] = ring_out_done;
  assign control[8] = mbist_done;
  assign control[9] = mbist_fail;

  // The four outputs that the reset pins force low without a clock edge.
  localparam int GATED = 4;
  localparam string GATED_NAME [GATED] = '{"in_tready", "vw_tvalid", "pl_tvalid", "ring_out_valid"};
  wire gated [GATED];
  assign gated[0] = in_tready;
  assign gated[1] = vw_tvalid;
  assign gated[2] = pl_tvalid;
  assign gated[3] = ring_out_valid;

  // CHECKS
  // Each output's first bad sample is kept, and reported at the end.
  bit      in_reset = 1'b0;
  bit      after_reset = 1'b0;
  bit      released_yet = 1'b0;
  int      samples = 0;
  int      reset_samples = 0;
  bit      control_bad [CONTROLS];
  realtime control_when [CONTROLS];
  logic    control_seen [CONTROLS];
  bit      gated_bad [GATED];
  realtime gated_when [GATED];
  logic    gated_seen [GATED];
  realtime ready_rose = -1.0;

  task automatic sample();
    if (in_reset) begin
      reset_samples++;
      for (int index = 0; index < GATED; index++)
        if (gated[index] !== 1'b0 && !gated_bad[index]) begin
          gated_bad[index] = 1'b1;
          gated_when[index] = $realtime;
          gated_seen[index] = gated[index];
        end
    end
    if (after_reset) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(control[index]) && !control_bad[index]) begin
          control_bad[index] = 1'b1;
          control_when[index] = $realtime;
          control_seen[index] = control[index];
        end
    end
    if (released_yet && in_tready === 1'b1 && ready_rose < 0.0)
      ready_rose = $realtime;
  endtask

  always @(negedge clk_core) sample();
  always @(negedge clk_ring) sample();

  function automatic int unknown_bits(input logic [1023:0] value, input int width);
    int count = 0;
    for (int index = 0; index < width; index++)
      if ($isunknown(value[index]))
        count++;
    return count;
  endfunction

  // SEQUENCE
  initial begin
    static realtime released;
    static int      bad = 0;
    static string   names = "";

    // Reset from time 0, on known inputs. The gated outputs are sampled from
    // the second core cycle on.
    #(2 * CORE_PERIOD);
    in_reset = 1'b1;
    repeat (RESET_RING_CYCLES) @(posedge clk_ring);
    #(RING_PERIOD / 4);
    in_reset = 1'b0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released = $realtime;
    released_yet = 1'b1;
    $display("svb_top: resets held for %0d ring cycles (%0d core cycles), released at %.3f ns",
             RESET_RING_CYCLES, int'(released / CORE_PERIOD), released);

    repeat (SETTLE_RING_CYCLES) @(posedge clk_ring);
    after_reset = 1'b1;
    $display("svb_top: control outputs checked from %.3f ns, %0d ring cycles after release", $realtime,
             SETTLE_RING_CYCLES);
    repeat (CHECK_RING_CYCLES) @(posedge clk_ring);
    after_reset = 1'b0;

    $display("svb_top: %0d samples in reset, %0d after, to %.3f ns", reset_samples, samples, $realtime);
    if (ready_rose >= 0.0)
      $display("svb_top: in_tready rose at %.3f ns, %0d core cycles after release", ready_rose,
               int'((ready_rose - released) / CORE_PERIOD));
    else
      $display("svb_top: in_tready did not rise in the window");
    $display("svb_top: left out and unknown at the end: vw_tdata %0d, vw_tuser %0d, pl_tdata %0d, pl_tkeep %0d, pl_tuser %0d, ring_out_node %0d, ring_out_addr %0d, ring_out_data %0d, scan_out %0d bits",
             unknown_bits(vw_tdata, 512), unknown_bits(vw_tuser, 4), unknown_bits(pl_tdata, 256),
             unknown_bits(pl_tkeep, 32), unknown_bits(pl_tuser, 124), unknown_bits(ring_out_node, 4),
             unknown_bits(ring_out_addr, 6), unknown_bits(ring_out_data, 32), unknown_bits(scan_out, 72));

    for (int index = 0; index < GATED; index++)
      if (gated_bad[index]) begin
        bad++;
        names = {names, " ", GATED_NAME[index], "(in reset)"};
        $error("svb_top %s: %b in reset at %.3f ns, not forced low", GATED_NAME[index], gated_seen[index],
               gated_when[index]);
      end
    for (int index = 0; index < CONTROLS; index++)
      if (control_bad[index]) begin
        bad++;
        names = {names, " ", CONTROL_NAME[index]};
        $error("svb_top %s: %b at %.3f ns, %0d core cycles after release, %b at the end", CONTROL_NAME[index],
               control_seen[index], control_when[index], int'((control_when[index] - released) / CORE_PERIOD),
               control[index]);
      end
    if (bad != 0 || samples == 0 || reset_samples == 0)
      $fatal(1, "FAIL reset of svb_top: %0d faults:%s", bad, names);
    $display("PASS reset of svb_top: %0d control outputs known over %0d samples after release, %0d gated outputs low in reset",
             CONTROLS, samples, GATED);
    $finish;
  end

endmodule
