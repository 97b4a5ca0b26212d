{
  "top": "stc_partition",
  "files": [
    "build/eco/rtl/stc_pkg.sv",
    "build/eco/rtl/stc_dec_pkg.sv",
    "build/eco/rtl/stc_clock_gate.sv",
    "build/eco/rtl/stc_dec_group_sort.sv",
    "build/eco/rtl/stc_front_end.sv",
    "build/eco/rtl/stc_list_stage.sv",
    "build/eco/rtl/stc_extrinsic_stage.sv",
    "build/eco/rtl/stc_decoder.sv",
    "build/eco/rtl/stc_partition_sequencer.sv",
    "build/eco/rtl/stc_load_drain.sv",
    "build/eco/rtl/stc_tile_port.sv",
    "build/eco/rtl/stc_reset_hold.sv",
    "build/eco/rtl/stc_sram_2p64x64.sv",
    "build/eco/rtl/stc_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stc_partition_bench",
    "files": [
      "build/eco/rtl/stc_apb_core.sv",
      "build/eco/rtl/stc_apb_target.sv",
      "build/eco/rtl/stc_counters.sv",
      "build/eco/rtl/stc_drain_collector.sv",
      "build/eco/rtl/stc_event_counter.sv",
      "build/eco/rtl/stc_llr_intake.sv",
      "build/eco/rtl/stc_load_engine.sv",
      "build/eco/rtl/stc_reset_sync.sv",
      "build/eco/rtl/stc_slice.sv",
      "build/eco/rtl/stc_sram_1p128x64.sv",
      "build/eco/rtl/stc_sync.sv",
      "build/eco/rtl/stc_window_sequencer.sv",
      "tb/stc_slice_checker.sv",
      "tb/stc_slice_tb.sv",
      "build/eco/tests/unit/stc_partition_port_tb.sv",
      "tb/stc_partition_bench.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "slice.dut.u_partition_0",
    "plusargs": [
      "+test=workload +revision=eco",
      "+test=stalls +seed=1 +revision=eco",
      "+test=gaps +seed=2 +revision=eco",
      "+test=reset_core +seed=4 +revision=eco",
      "+test=reset_apb +seed=5 +revision=eco",
      "+test=sweep_core +seed=6 +revision=eco",
      "+test=reset_both +seed=8 +revision=eco",
      "+test=r1_column +revision=eco",
      "+test=two_streams +revision=eco",
      "+test=saturation +revision=eco",
      "+bench=port +seed=1",
      "+bench=port +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stc_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stc_partition/settings.tcl",
    "sdc": [
      "constraints/stc_partition.sdc"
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
