{
  "top": "scu_tile",
  "files": [
    "rtl/scu_sync.sv",
    "rtl/scu_reset_sync.sv",
    "rtl/scu_xing_reset.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_sram.sv",
    "rtl/scu_lane.sv",
    "rtl/scu_lane_array.sv",
    "rtl/scu_page_buffer.sv",
    "rtl/scu_addr_gen.sv",
    "rtl/scu_bitmap.sv",
    "rtl/scu_bist.sv",
    "rtl/scu_tile_ring.sv",
    "rtl/scu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "scu_tb",
    "files": [
      "rtl/scu_clock_mux.sv",
      "rtl/scu_test_clock.sv",
      "rtl/scu_desc_fifo.sv",
      "rtl/scu_distributor.sv",
      "rtl/scu_spine_stop.sv",
      "rtl/scu_merge.sv",
      "rtl/scu_top_ring.sv",
      "rtl/scu_top.sv",
      "model/scu_model_pkg.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random,bist_fault +seed=1",
      "+test=random,bist_fault +seed=2",
      "+test=hold,ready",
      "+test=skew",
      "+test=desc_fifo",
      "+test=counts",
      "+test=bist,bist_fault,bist_restart +seed=8",
      "+test=commit,crossings",
      "+test=core_reset",
      "+test=ring_reset,reset_tiles,ring_release",
      "+test=both_resets,reset_ports"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/scu_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scu_tile/config.mk",
    "sdc": [
      "constraints/scu_tile_flow.sdc"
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
