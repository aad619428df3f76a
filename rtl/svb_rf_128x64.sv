// Wrapper of the 128x64 two-port register file with its BIST port.
module svb_rf_128x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_we,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_re,
  input  logic [6:0]  bist_raddr
);

  logic        macro_we;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_re;
  logic [6:0]  macro_raddr;

  assign macro_we = bist_mode ? bist_we : we;
  assign macro_waddr = bist_mode ? bist_waddr : waddr;
  assign macro_wdata = bist_mode ? bist_wdata : wdata;
  assign macro_re = bist_mode ? bist_re : re;
  assign macro_raddr = bist_mode ? bist_raddr : raddr;

  // Both clock pins on the core clock, write mask tied to all ones
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_we),
    .ren_in    (macro_re),
    .waddr_in  (macro_waddr),
    .raddr_in  (macro_raddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
