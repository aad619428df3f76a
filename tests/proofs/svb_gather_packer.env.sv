  // FUNCTIONAL MODE
  always @* assume (!scan_en);

  // LEMMA
  // A finished batch leaves its last offsets beat or its last data beat
  // waiting while its flush is pending. Proved with the rest.
  always @* assert (!gold.flush_pending || gold.data_valid || gold.offset_valid);
