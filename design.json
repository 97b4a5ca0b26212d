{
  "top": "stc_slice",
  "files": [
    "rtl/stc_pkg.sv",
    "rtl/stc_dec_pkg.sv",
    "rtl/stc_apb_core.sv",
    "rtl/stc_apb_target.sv",
    "rtl/stc_clock_gate.sv",
    "rtl/stc_counters.sv",
    "rtl/stc_dec_group_sort.sv",
    "rtl/stc_decoder.sv",
    "rtl/stc_drain_collector.sv",
    "rtl/stc_event_counter.sv",
    "rtl/stc_extrinsic_stage.sv",
    "rtl/stc_front_end.sv",
    "rtl/stc_list_stage.sv",
    "rtl/stc_llr_intake.sv",
    "rtl/stc_load_drain.sv",
    "rtl/stc_load_engine.sv",
    "rtl/stc_partition.sv",
    "rtl/stc_partition_sequencer.sv",
    "rtl/stc_reset_sync.sv",
    "rtl/stc_reset_hold.sv",
    "rtl/stc_slice.sv",
    "rtl/stc_sram_1p128x64.sv",
    "rtl/stc_sram_2p64x64.sv",
    "rtl/stc_sync.sv",
    "rtl/stc_tile_port.sv",
    "rtl/stc_window_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "stc_slice_tb",
    "files": [
      "tb/stc_slice_checker.sv",
      "tb/stc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=gaps +seed=2",
      "+test=apb_traffic +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_apb +seed=5",
      "+test=sweep_core +seed=6",
      "+test=sweep_apb +seed=7",
      "+test=reset_both +seed=8",
      "+test=r1_column",
      "+test=two_streams",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "stc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stc_slice/settings.tcl",
    "sdc": [
      "constraints/stc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
