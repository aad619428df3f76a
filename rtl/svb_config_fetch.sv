// Core side of the configuration fetch, with the status counters it returns.
module svb_config_fetch (
  input  logic        clk,
  input  logic        rst_n,

  // Handshake with the ring node
  output logic        fetch_request,
  input  logic        fetch_acknowledge,
  input  logic        ring_ready,
  input  logic        hold_enable,
  input  logic [15:0] hold_max_length,
  input  logic [31:0] hold_index_base,
  output logic [31:0] status_word,
  output logic [31:0] gather_status_word,
  output logic [1:0]  mbist_status_word,

  // Fetched configuration
  output logic        config_valid,
  output logic        config_enable,
  output logic        config_valid_next,
  output logic        config_enable_next,
  output logic [15:0] config_max_length,
  output logic [31:0] config_index_base,

  // Events
  input  logic        column_completed,
  input  logic [2:0]  rejected_views,
  input  logic        view_gathered,
  input  logic        view_flagged,
  input  logic        mbist_done,
  input  logic        mbist_fail
);

  // SYNCHRONIZERS
  logic acknowledge_seen;
  logic ready_seen;

  svb_sync2 u_acknowledge_sync (
    .clk (clk),
    .d   (fetch_acknowledge),
    .q   (acknowledge_seen)
  );

  svb_sync2 u_ready_sync (
    .clk (clk),
    .d   (ring_ready),
    .q   (ready_seen)
  );

  // STATUS COUNTERS
  logic [15:0] columns_completed;
  logic [15:0] strings_rejected;
  logic [15:0] views_gathered;
  logic [15:0] views_flagged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns_completed <= '0;
      strings_rejected <= '0;
      views_gathered <= '0;
      views_flagged <= '0;
    end else begin
      columns_completed <= columns_completed + 16'(column_completed);
      strings_rejected <= strings_rejected + 16'(rejected_views);
      views_gathered <= views_gathered + 16'(view_gathered);
      views_flagged <= views_flagged + 16'(view_flagged);
    end
  end

  // FOUR-PHASE FETCH
  // The status words load only as the request rises and hold until it
  // rises again, so the ring node samples them stable. A core reset drops
  // the request without an acknowledge while the node may still be taking
  // the words, so the words have no reset, and the first request after a
  // reset waits 32 cycles, longer than the node's synchronizer and
  // sampling edge (three ring cycles).
  logic       take;
  logic       load;
  logic [5:0] settle_count;
  logic       settled;

  assign take = fetch_request && acknowledge_seen;
  assign settled = settle_count[5];
  assign load = !fetch_request && !acknowledge_seen && settled;

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 6'd1;
  end

  // The input's ready register is set from the values of the next cycle,
  // so a fetch that clears ENABLE holds back the very next beat.
  assign config_valid_next = ready_seen && (take || config_valid);
  assign config_enable_next = take ? hold_enable : config_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      if (load)
        fetch_request <= 1'b1;
      else if (take)
        fetch_request <= 1'b0;
      if (!ready_seen)
        config_valid <= 1'b0;
      else if (take)
        config_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      status_word <= {strings_rejected, columns_completed};
      gather_status_word <= {views_flagged, views_gathered};
      mbist_status_word <= {mbist_fail, mbist_done};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_enable <= 1'b0;
      config_max_length <= 16'h0400;
      config_index_base <= '0;
    end else if (take) begin
      config_enable <= hold_enable;
      config_max_length <= hold_max_length;
      config_index_base <= hold_index_base;
    end
  end

endmodule
