// Arbiter of the two payload banks between appends, drain reads and gather reads.
module svb_bank_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_en,

  // Append writes
  input  logic         write_valid,
  input  logic [1:0]   write_bank_enable,
  input  logic [7:0]   write_row [2],
  output logic         advance,

  // Reads
  input  logic         drain_request,
  input  logic [7:0]   drain_row,
  output logic         drain_grant,
  input  logic         gather_request,
  input  logic [7:0]   gather_row [2],
  output logic         gather_grant,

  // Bank ports
  output logic [1:0]   bank_ce,
  output logic [1:0]   bank_we,
  output logic [7:0]   bank_addr [2]
);

  logic [2:0] drain_wait;
  logic [2:0] gather_wait;
  logic       prefer_gather;
  logic       drain_urgent;
  logic       gather_urgent;

  // GRANT
  // A read that takes the banks from a pending append stalls the whole
  // packer for that cycle, so the append waits in its write register.
  // A drain read waits up to seven cycles, longer than a gather read,
  // so that it does not cut into the appends of a string of up to 224
  // bytes, whose lane credits have no slack.
  assign drain_urgent = drain_request && (drain_wait == 3'd7);
  assign gather_urgent = gather_request && (gather_wait >= 3'd4);

  always_comb begin
    drain_grant = 1'b0;
    gather_grant = 1'b0;
    advance = 1'b1;
    if (mbist_en) begin
      advance = 1'b0;
    end else if (drain_urgent || gather_urgent) begin
      advance = 1'b0;
      if (drain_urgent && gather_urgent) begin
        gather_grant = prefer_gather;
        drain_grant = !prefer_gather;
      end else begin
        gather_grant = gather_urgent;
        drain_grant = drain_urgent;
      end
    end else if (!write_valid) begin
      if (drain_request && gather_request) begin
        gather_grant = prefer_gather;
        drain_grant = !prefer_gather;
      end else begin
        gather_grant = gather_request;
        drain_grant = drain_request;
      end
    end
  end

  // WAIT COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_wait <= '0;
      gather_wait <= '0;
      prefer_gather <= 1'b0;
    end else begin
      if (!drain_request || drain_grant)
        drain_wait <= '0;
      else if (drain_wait != 3'd7)
        drain_wait <= drain_wait + 3'd1;

      if (!gather_request || gather_grant)
        gather_wait <= '0;
      else if (gather_wait != 3'd7)
        gather_wait <= gather_wait + 3'd1;

      if (drain_grant)
        prefer_gather <= 1'b1;
      else if (gather_grant)
        prefer_gather <= 1'b0;
    end
  end

  // BANK PORTS
  always_comb begin
    if (drain_grant) begin
      bank_ce = 2'b11;
      bank_we = 2'b00;
      bank_addr[0] = drain_row;
      bank_addr[1] = drain_row;
    end else if (gather_grant) begin
      bank_ce = 2'b11;
      bank_we = 2'b00;
      bank_addr[0] = gather_row[0];
      bank_addr[1] = gather_row[1];
    end else begin
      bank_ce = (write_valid && !mbist_en) ? write_bank_enable : 2'b00;
      bank_we = 2'b11;
      bank_addr[0] = write_row[0];
      bank_addr[1] = write_row[1];
    end
  end

endmodule
