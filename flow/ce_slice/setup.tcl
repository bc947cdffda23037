# ce_slice settings

# Kit
set vt_flavors {L SL}
set slvt_flavor SL
set macros {fakeram7_64x256 fakeram_256x64}

# Synthesis
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_bits 4
set slvt_share_max 0.25
set slvt_share_target 0.23
set slvt_recovery_margins {80 60 45 35 25}

# DFFHQx4 and DFFLQx4 have Q outputs and no scan twin, and the reset flops
# have none either, so synthesis may use only flops that swap to SDFH or SDFL.
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*}

# Floorplan
set aspect_ratio 1.5
set utilization 0.56
set cell_growth 1.20
set die_size {}
set core_margin 1.08
set routing_layers {M1 M6}
set signal_layers {M2 M6}
set south_pin_layer M5
set north_pin_layer M5
set macro_gap 2.0
set macro_pin_keepout 4.0
set macro_halo 1.0
set south_band 24.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
# M5 straps stand 4.32 um apart, because at 5.4 um the rails under a
# cluster of clock leaf buffers dropped 0.501% against the 0.5% bound
set m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Scan
set scan_chains 16
set ring_chain 15
set scan_ring_clock ring_clk
set scan_enable scan_en
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set scan_inverter INVx1_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L
set scan_trunk_buffer BUFx12_ASAP7_75t_L
set scan_enable_fanout 20
set scan_trunk_fanout 6
set scan_ring_buffer BUFx16f_ASAP7_75t_L
set scan_ring_fanout 40

# Layout cells
set layout_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* ICGx*DC_*}
set port_buffer BUFx4_ASAP7_75t_L

# Placement
set place_density 0.62
set place_setup_margin 0
set clock_wire_layer M5

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_tree_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_max_skew 30
set cts_setup_margin 10
set cts_hold_margin 10

# An SRAM's clock buffer stands past the halo and one M5 strap pitch
set sram_clock_buffer_gap 6.0

# Hold is repaired at the fast corner too, where the SRAM inputs need most
set repair_corners {SS FF}

# Routing
set route_setup_margin 5
set route_hold_margin 5

# Final
set fill_cells {}
foreach flavor $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
