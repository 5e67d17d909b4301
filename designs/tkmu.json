{
  "top": "tkmu",
  "files": [
    "rtl/tkmu_pkg.sv",
    "rtl/tkmu_clock_gate.sv",
    "rtl/tkmu_slot_lane.sv",
    "rtl/tkmu_slot.sv",
    "rtl/tkmu_tile.sv",
    "rtl/tkmu.sv",
    "rtl/tkmu_broadcast.sv",
    "rtl/tkmu_collect.sv",
    "rtl/tkmu_config_store.sv",
    "rtl/tkmu_insert_stage.sv",
    "rtl/tkmu_load_stage.sv",
    "rtl/tkmu_merge.sv",
    "rtl/tkmu_muon_fifo.sv",
    "rtl/tkmu_muon_lane.sv",
    "rtl/tkmu_muon_loader.sv",
    "rtl/tkmu_output.sv",
    "rtl/tkmu_replay.sv",
    "rtl/tkmu_reset_pipe.sv",
    "rtl/tkmu_result_bus.sv",
    "rtl/tkmu_sector_lane.sv",
    "rtl/tkmu_sram_2p.sv",
    "rtl/tkmu_status.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.693,
      "target_ns": 0.693
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tkmu_tb",
    "files": [
      "tb/tkmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=config",
      "+test=edges",
      "+test=errors",
      "+test=fifo_drops",
      "+test=lost_frame",
      "+test=muon_counts",
      "+test=nogap",
      "+test=reset_idle,reset_isolation,reset_traffic",
      "+test=lane_order,restart_back,restart_overtaken,restart_overtaken_owner",
      "+test=late_restart,fifo_overlong,fifo_redrop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tkmu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "tkmu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tkmu/setup.tcl",
    "sdc": [
      "constraints/tkmu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Upgraded Global Muon Trigger of CMS",
      "Isolated Muon Level 1 Trigger study"
    ]
  }
}
