{
  "top": "tl_tile",
  "files": [
    "rtl/buf_ctrl.v",
    "rtl/class_queue.v",
    "rtl/clk_gate.v",
    "rtl/clk_mux.v",
    "rtl/clk_rst.v",
    "rtl/data_ram.v",
    "rtl/hdr_ram.v",
    "rtl/link_rx.v",
    "rtl/link_tx.v",
    "rtl/order_window.v",
    "rtl/rst_sync.v",
    "rtl/sched.v",
    "rtl/slot_alloc.v",
    "rtl/sync_2ff.v",
    "rtl/tile_regs.v",
    "rtl/tl_tile.v",
    "rtl/tlp_parser.v",
    "rtl/up_egress.v",
    "rtl/xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tl_tile_tb",
    "files": [
      "tb/tl_tile_ref.sv",
      "tb/tl_tile_bench.sv",
      "tb/tl_tile_tests.sv",
      "tb/tl_link_partner.sv",
      "tb/tl_uplink_fabric.sv",
      "tb/tl_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=uplink_to_link",
      "+test=mixed +runs=2",
      "+test=config",
      "+test=credits +runs=2",
      "+test=reuse",
      "+test=reset_core +runs=2",
      "+test=reset_link",
      "+test=partner_reset",
      "+test=tx_ready_pulse",
      "+test=arrival_wrap",
      "+test=link_down"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tl_tile_ref.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uplink_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
