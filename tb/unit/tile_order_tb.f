../../rtl/common/ce_pkg.sv
../../rtl/common/ce_sync.sv
../../rtl/common/ring_node.sv
../../rtl/common/ce_crossing.sv
../../models/fakeram7_64x256.sv
../../models/fakeram_256x64.sv
../../rtl/slice/line_buffer.sv
../../rtl/slice/min_search.sv
../../rtl/slice/delta_fit.sv
../../rtl/slice/encode_select.sv
../../rtl/slice/line_packer.sv
../../rtl/slice/compress_path.sv
../../rtl/slice/fill_window.sv
../../rtl/slice/fill_place.sv
../../rtl/slice/fill_add.sv
../../rtl/slice/fill_expander.sv
../../rtl/slice/slice_ring.sv
../../rtl/slice/tile_buffer.sv
../../rtl/slice/size_table.sv
../../rtl/slice/slice_axi.sv
../../rtl/slice/tile_ctrl.sv
../../rtl/slice/ce_slice.sv
tile_order_tb.sv
