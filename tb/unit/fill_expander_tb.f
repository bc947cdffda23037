../../rtl/common/ce_pkg.sv
../../rtl/slice/fill_window.sv
../../rtl/slice/fill_place.sv
../../rtl/slice/fill_add.sv
../../rtl/slice/fill_expander.sv
fill_expander_tb.sv
