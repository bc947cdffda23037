../../rtl/common/ce_pkg.sv
../../rtl/top/top_pkg.sv
../../rtl/common/ce_sync.sv
../../rtl/common/ce_reset_sync.sv
../../rtl/common/ce_clock_gate.sv
../../rtl/common/ce_clock_mux.sv
../../rtl/common/ce_crossing.sv
../../rtl/common/ring_node.sv
../../rtl/slice/slice_ring.sv
../../rtl/top/spine_clock.sv
../../rtl/top/top_ring.sv
../../rtl/top/desc_queue.sv
../../rtl/top/tile_generator.sv
../../rtl/top/tile_dispatch.sv
../../rtl/top/cpl_order.sv
../../rtl/top/ce_top.sv
asap7_lvt_cells.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
top_spine_tb.sv
