{
  "top": "ce_top",
  "files": [
    "build/eco/src/rtl/common/ce_pkg.sv",
    "build/eco/src/rtl/common/ce_clock_gate.sv",
    "build/eco/src/rtl/common/ce_clock_mux.sv",
    "build/eco/src/rtl/common/ce_crossing.sv",
    "build/eco/src/rtl/common/ce_reset_sync.sv",
    "build/eco/src/rtl/common/ce_sync.sv",
    "build/eco/src/rtl/common/ring_node.sv",
    "build/eco/src/rtl/slice/ce_slice.sv",
    "build/eco/src/rtl/slice/compress_path.sv",
    "build/eco/src/rtl/slice/delta_fit.sv",
    "build/eco/src/rtl/slice/encode_select.sv",
    "build/eco/src/rtl/slice/fill_add.sv",
    "build/eco/src/rtl/slice/fill_expander.sv",
    "build/eco/src/rtl/slice/fill_place.sv",
    "build/eco/src/rtl/slice/fill_window.sv",
    "build/eco/src/rtl/slice/line_buffer.sv",
    "build/eco/src/rtl/slice/line_packer.sv",
    "build/eco/src/rtl/slice/min_search.sv",
    "build/eco/src/rtl/slice/size_table.sv",
    "build/eco/src/rtl/slice/slice_axi.sv",
    "build/eco/src/rtl/slice/slice_ring.sv",
    "build/eco/src/rtl/slice/tile_buffer.sv",
    "build/eco/src/rtl/slice/tile_ctrl.sv",
    "build/eco/src/rtl/top/top_pkg.sv",
    "build/eco/src/rtl/top/ce_top.sv",
    "build/eco/src/rtl/top/cpl_order.sv",
    "build/eco/src/rtl/top/desc_queue.sv",
    "build/eco/src/rtl/top/spine_clock.sv",
    "build/eco/src/rtl/top/tile_dispatch.sv",
    "build/eco/src/rtl/top/tile_generator.sv",
    "build/eco/src/rtl/top/top_ring.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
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
    "top": "ce_tb",
    "files": [
      "build/eco/src/tb/ce_ref_pkg.sv",
      "build/eco/src/tb/ce_tb_pkg.sv",
      "build/eco/src/tb/ce_data_pkg.sv",
      "build/eco/src/tb/ce_axi_pkg.sv",
      "build/eco/src/tb/ce_axi_mem.sv",
      "build/eco/src/tb/ce_stream_host.sv",
      "build/eco/src/tb/ce_ring_host.sv",
      "build/eco/src/tb/ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=incompressible",
      "+test=ordering",
      "+test=expand_miss",
      "+test=latency,encodings",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=random +seed=1",
      "+test=table_bypass"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/ce_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "ce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ce_top_1450/setup.tcl",
    "sdc": [
      "constraints/ce_top_1450/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
