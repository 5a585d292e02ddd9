{
  "top": "mimas_wdf",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/secded_encoder.v",
    "rtl/secded_decoder.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x32.v",
    "rtl/round_robin_arbiter.v",
    "rtl/priority_encoder.v",
    "rtl/command_intake.v",
    "rtl/read_scheduler.v",
    "rtl/response_tracker.v",
    "rtl/staging_bank.v",
    "rtl/drain_engine.v",
    "rtl/completion_queue.v",
    "rtl/ring_node.v",
    "rtl/register_file.v",
    "rtl/tap_controller.v",
    "rtl/mbist_engine.v",
    "rtl/mimas_wdf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mimas_wdf_tb",
    "files": [
      "tb/mimas_wdf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards +seed=2",
      "+test=pacing +seed=3",
      "+test=fairness +seed=4",
      "+test=pool +seed=5",
      "+test=errors +seed=6",
      "+test=fatal +seed=7",
      "+test=resets +seed=8",
      "+test=mbist +seed=9",
      "+test=models +seed=10",
      "+test=pending +seed=11",
      "+test=parity +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wdf_reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
