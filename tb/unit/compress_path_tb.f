../../rtl/common/ce_pkg.sv
../../rtl/slice/line_buffer.sv
../../rtl/slice/min_search.sv
../../rtl/slice/delta_fit.sv
../../rtl/slice/encode_select.sv
../../rtl/slice/line_packer.sv
../../rtl/slice/compress_path.sv
compress_path_tb.sv
