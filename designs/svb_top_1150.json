{
  "top": "svb_top",
  "files": [
    "rtl/svb_allocator.sv",
    "rtl/svb_append_packer.sv",
    "rtl/svb_bank_arbiter.sv",
    "rtl/svb_byte_rotator.sv",
    "rtl/svb_clock_gate.sv",
    "rtl/svb_config_fetch.sv",
    "rtl/svb_cutter.sv",
    "rtl/svb_dealer.sv",
    "rtl/svb_descriptor_table.sv",
    "rtl/svb_drain_reader.sv",
    "rtl/svb_flop_fifo.sv",
    "rtl/svb_gather_lookup.sv",
    "rtl/svb_gather_packer.sv",
    "rtl/svb_gather_path.sv",
    "rtl/svb_input_stage.sv",
    "rtl/svb_mbist.sv",
    "rtl/svb_output_merger.sv",
    "rtl/svb_output_stage.sv",
    "rtl/svb_payload_packer.sv",
    "rtl/svb_ram_256x34.sv",
    "rtl/svb_ram_256x64.sv",
    "rtl/svb_reorder_buffer.sv",
    "rtl/svb_reset_sync.sv",
    "rtl/svb_rf_128x64.sv",
    "rtl/svb_rf_64x64.sv",
    "rtl/svb_ring_node.sv",
    "rtl/svb_slice.sv",
    "rtl/svb_slot_state.sv",
    "rtl/svb_sync2.sv",
    "rtl/svb_top.sv",
    "rtl/svb_view_fifo.sv",
    "rtl/svb_view_former.sv"
  ],
  "inc": [],
  "defines": [
    "SVB_STAGE_ENTRIES=5"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.87,
      "target_ns": 0.87
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "svb_tb",
    "files": [
      "tb/svb_model.sv",
      "tb/svb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=power_virus",
      "+test=gather",
      "+test=gather_timing",
      "+test=slots",
      "+test=resets",
      "+test=rollover",
      "+test=pacing",
      "+test=ring",
      "+test=mbist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/svb_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "svb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/svb_top_1150.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
