ce_top_scan_tb.sv
asap7_icg.sv
../../models/fakeram7_64x256.sv
../../models/fakeram_256x64.sv
