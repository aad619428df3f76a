// Reset synchronizer with asynchronous assertion and synchronous release.
module svb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // These two flops are the only ones with an asynchronous reset, so the
  // reset reaches the logic without waiting for a clock edge.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan test drives the reset from the pin. Written as an OR because the
  // flops already follow the pin low, and a plain multiplexer was mapped to
  // a gate that kept the raw pin as a live input in functional mode.
  assign rst_out_n = second_stage | (test_mode & rst_in_n);

endmodule
