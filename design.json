{
  "top": "rrt_top",
  "files": [
    "rtl/common/rrt_clock_gate.v",
    "rtl/common/rrt_regfile_64x64.v",
    "rtl/common/rrt_sram_256x128.v",
    "rtl/common/rrt_sram_256x32.v",
    "rtl/common/rrt_sram_256x64.v",
    "rtl/common/rrt_sync2.v",
    "rtl/slice/rrt_slice.v",
    "rtl/slice/rrt_slice_cache.v",
    "rtl/slice/rrt_slice_merge.v",
    "rtl/slice/rrt_slice_queue.v",
    "rtl/nack/rrt_nack.v",
    "rtl/nack/rrt_nack_ack_table.v",
    "rtl/nack/rrt_nack_event_queue.v",
    "rtl/nack/rrt_nack_merge.v",
    "rtl/nack/rrt_nack_pacing.v",
    "rtl/nack/rrt_nack_tx_buffer.v",
    "rtl/top/rrt_top.v",
    "rtl/top/rrt_top_ahb.v",
    "rtl/top/rrt_top_completion.v",
    "rtl/top/rrt_top_counter.v",
    "rtl/top/rrt_top_regs.v",
    "rtl/top/rrt_top_reset.v",
    "rtl/top/rrt_top_rx.v",
    "rtl/top/rrt_top_spine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rrt_tb",
    "files": [
      "tb/rrt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/merge_opens.hex",
      "tests/cases/merge_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,misses",
      "+test=reorder",
      "+test=timeout",
      "+test=acks",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=slot_starvation,paced_owed_ack,early_fill,ack_age,owed_ack_rate,stale_store_rate,two_slice_rate,hurry_behind_owed_ack"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rrt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "rrt_slice",
    "rrt_nack"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rrt_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ]
}
