{
  "top": "ce_slice",
  "files": [
    "rtl/common/ce_pkg.sv",
    "rtl/common/ce_clock_gate.sv",
    "rtl/common/ce_clock_mux.sv",
    "rtl/common/ce_crossing.sv",
    "rtl/common/ce_reset_sync.sv",
    "rtl/common/ce_sync.sv",
    "rtl/common/ring_node.sv",
    "rtl/slice/ce_slice.sv",
    "rtl/slice/compress_path.sv",
    "rtl/slice/delta_fit.sv",
    "rtl/slice/encode_select.sv",
    "rtl/slice/fill_add.sv",
    "rtl/slice/fill_expander.sv",
    "rtl/slice/fill_place.sv",
    "rtl/slice/fill_window.sv",
    "rtl/slice/line_buffer.sv",
    "rtl/slice/line_packer.sv",
    "rtl/slice/min_search.sv",
    "rtl/slice/size_table.sv",
    "rtl/slice/slice_axi.sv",
    "rtl/slice/slice_ring.sv",
    "rtl/slice/tile_buffer.sv",
    "rtl/slice/tile_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ce_tb",
    "files": [
      "rtl/top/top_pkg.sv",
      "rtl/top/ce_top.sv",
      "rtl/top/cpl_order.sv",
      "rtl/top/desc_queue.sv",
      "rtl/top/spine_clock.sv",
      "rtl/top/tile_dispatch.sv",
      "rtl/top/tile_generator.sv",
      "rtl/top/top_ring.sv",
      "tb/ce_ref_pkg.sv",
      "tb/ce_tb_pkg.sv",
      "tb/ce_data_pkg.sv",
      "tb/ce_axi_pkg.sv",
      "tb/ce_axi_mem.sv",
      "tb/ce_stream_host.sv",
      "tb/ce_ring_host.sv",
      "tb/ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=incompressible",
      "+test=ordering",
      "+test=expand_miss",
      "+test=latency",
      "+test=encodings",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ce_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ce_slice/setup.tcl",
    "sdc": [
      "constraints/ce_slice/flow.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
