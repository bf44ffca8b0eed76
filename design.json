{
  "top": "rre",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_sram.sv",
    "rtl/rre_sync.sv",
    "rtl/rre_reset_sync.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_ingress.sv",
    "rtl/rre_slice.sv",
    "rtl/rre_pool.sv",
    "rtl/rre_place.sv",
    "rtl/rre_payload.sv",
    "rtl/rre_rotate.sv",
    "rtl/rre_retire.sv",
    "rtl/rre_ring_node.sv",
    "rtl/rre_csr.sv",
    "rtl/rre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rre_tb",
    "files": [
      "models/fakeram7_64x28.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeram7_256x256.sv",
      "models/fakeram_256x128.sv",
      "tb/rre_ref.sv",
      "tb/rre_stim.sv",
      "tb/rre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,smallreads +seed=2",
      "+test=rates,twobeat +seed=3",
      "+test=protocol +seed=4",
      "+test=retry,faults +seed=5",
      "+test=flush +seed=6",
      "+test=backpressure +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=resets +seed=10",
      "+test=ring +seed=11",
      "+test=pool +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rre_ref.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rre_func.sdc"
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
