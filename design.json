{
  "top": "phyllite_lru",
  "files": [
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/sync_fifo.sv",
    "rtl/shard_queue.sv",
    "rtl/free_list.sv",
    "rtl/hazard_unit.sv",
    "rtl/shard.sv",
    "rtl/core_start.sv",
    "rtl/req_stage.sv",
    "rtl/hash_unit.sv",
    "rtl/dispatch.sv",
    "rtl/rsp_merge.sv",
    "rtl/evict_merge.sv",
    "rtl/ring_node.sv",
    "rtl/phyllite_lru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
    }
  ],
  "bench": {
    "top": "phyllite_lru_tb",
    "files": [
      "build/model/lru_model.sv",
      "tb/phyllite_lru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazard",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=start +ring_offset_ns=2.6",
      "+test=start +ring_offset_ns=3.95",
      "+test=ring",
      "+test=three_shards",
      "+test=order",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/model/lru_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
