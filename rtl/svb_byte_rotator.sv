// Byte rotator of a 32-byte word, built as five stages of two-way selects.
module svb_byte_rotator (
  input  logic [31:0][7:0] data,
  input  logic [4:0]       amount,
  output logic [31:0][7:0] rotated
);

  logic [5:0][31:0][7:0] stage;

  // Byte j of the input lands on byte (j + amount) mod 32
  assign stage[0] = data;

  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      assign stage[level + 1][lane] = amount[level] ? stage[level][(lane + 32 - (1 << level)) % 32]
                                                    : stage[level][lane];
    end
  end

  assign rotated = stage[5];

endmodule
