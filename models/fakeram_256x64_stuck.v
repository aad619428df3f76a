// Simulation model of the 256x64 single-port SRAM macro, with a stuck-at cell for BIST runs.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];
  string     path;

  initial path = $sformatf("%m");

  // Reads see the old word on a write cycle, and the output is unknown
  // after a cycle without a read, as on the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= svb_model_pkg::stored_word(path, addr_in, wd_in);
      rd_out <= we_in ? 64'bx : memory[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
