// Simulation model of the 128x64 two-port register file macro, with a stuck-at cell for BIST runs.
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [6:0]  waddr_in,
  input  wire [6:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  string     path;

  initial path = $sformatf("%m");

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= svb_model_pkg::stored_word(path, waddr_in, (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
  end

  // Same-address read and write in one cycle is not defined on the macro.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (wen_in && waddr_in == raddr_in) ? 64'bx : memory[raddr_in];
    else
      rdata_out <= 64'bx;
  end

endmodule
