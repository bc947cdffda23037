../../rtl/common/ce_pkg.sv
../../rtl/common/ce_clock_gate.sv
../../rtl/common/ce_clock_mux.sv
../../rtl/common/ce_crossing.sv
../../rtl/common/ce_reset_sync.sv
../../rtl/common/ce_sync.sv
../../rtl/common/ring_node.sv
../../rtl/slice/ce_slice.sv
../../rtl/slice/compress_path.sv
../../rtl/slice/delta_fit.sv
../../rtl/slice/encode_select.sv
../../rtl/slice/fill_add.sv
../../rtl/slice/fill_expander.sv
../../rtl/slice/fill_place.sv
../../rtl/slice/fill_window.sv
../../rtl/slice/line_buffer.sv
../../rtl/slice/line_packer.sv
../../rtl/slice/min_search.sv
../../rtl/slice/size_table.sv
../../rtl/slice/slice_axi.sv
../../rtl/slice/slice_ring.sv
../../rtl/slice/tile_buffer.sv
../../rtl/slice/tile_ctrl.sv
../../rtl/top/top_pkg.sv
../../rtl/top/ce_top.sv
../../rtl/top/cpl_order.sv
../../rtl/top/desc_queue.sv
../../rtl/top/spine_clock.sv
../../rtl/top/tile_dispatch.sv
../../rtl/top/tile_generator.sv
../../rtl/top/top_ring.sv
../../models/fakeram7_64x256.sv
../../models/fakeram_256x64.sv
../unit/asap7_lvt_cells.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
ce_top_xreset_tb.sv
