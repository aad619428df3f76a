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
  input  logic [1:0]   drain_request,     // one bit a bank
  input  logic         drain_paired,      // bank 1 only with bank 0
  input  logic [7:0]   drain_row [2],
  output logic [1:0]   drain_grant,
  input  logic         gather_request,
  input  logic [7:0]   gather_row [2],
  output logic         gather_grant,

  // Bank ports
  output logic [1:0]   bank_ce,
  output logic [1:0]   bank_we,
  output logic [7:0]   bank_addr [2]
);

  logic [2:0] gather_wait;
  logic       prefer_gather;
  logic       gather_urgent;
  logic [1:0] write_banks;

  // GRANT
  // A read that takes the banks from a pending append stalls the whole
  // packer for that cycle, so the append waits in its write register.
  // Only a gather read that has waited four cycles does so. A drain read
  // takes only the banks that the append leaves free, because a long
  // string's lane credits have no slack for a stall. Its wait is bounded by
  // the slice's free slots, since the appends stop when no slot is free.
  assign gather_urgent = gather_request && (gather_wait >= 3'd4);
  assign write_banks = write_valid ? write_bank_enable : 2'b00;

  always_comb begin
    drain_grant = 2'b00;
    gather_grant = 1'b0;
    advance = 1'b1;
    if (mbist_en) begin
      advance = 1'b0;
    end else if (gather_urgent) begin
      advance = 1'b0;
      gather_grant = 1'b1;
    end else begin
      gather_grant = gather_request && (write_banks == 2'b00) && (prefer_gather || (drain_request == 2'b00));
      drain_grant[0] = !gather_grant && drain_request[0] && !write_banks[0];
      drain_grant[1] = !gather_grant && drain_request[1] && !write_banks[1] && (!drain_paired || drain_grant[0]);
    end
  end

  // WAIT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_wait <= '0;
      prefer_gather <= 1'b0;
    end else begin
      if (!gather_request || gather_grant)
        gather_wait <= '0;
      else if (gather_wait != 3'd7)
        gather_wait <= gather_wait + 3'd1;

      if (drain_grant != 2'b00)
        prefer_gather <= 1'b1;
      else if (gather_grant)
        prefer_gather <= 1'b0;
    end
  end

  // BANK PORTS
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (gather_grant) begin
        bank_ce[bank] = 1'b1;
        bank_we[bank] = 1'b0;
        bank_addr[bank] = gather_row[bank];
      end else if (drain_grant[bank]) begin
        bank_ce[bank] = 1'b1;
        bank_we[bank] = 1'b0;
        bank_addr[bank] = drain_row[bank];
      end else begin
        bank_ce[bank] = write_valid && !mbist_en && write_bank_enable[bank];
        bank_we[bank] = 1'b1;
        bank_addr[bank] = write_row[bank];
      end
    end
  end

endmodule
