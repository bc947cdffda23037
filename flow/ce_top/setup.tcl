# ce_top settings

# Kit
set vt_flavors {L SL}
set slvt_flavor SL
set macros {}

# Hardened slices, read from the slice's own build
set blocks {ce_slice}
set block_views build/ce_slice/views

# Synthesis
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_bits 4
set slvt_share_max 0.25
set slvt_share_target 0.23
set slvt_recovery_margins {80 60 45 35 25}
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*}

# Floorplan
set slice_master ce_slice
set slice_count 6
set channel_width 12.0
set core_margin 1.08
set south_band 10.8
set spine_min_height 30.24
set spine_utilization 0.40
set cell_growth 1.30
set routing_layers {M1 M7}
set signal_layers {M2 M7}
set axi_pin_layer M5
set west_pin_layers {M4 M6}
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14.0

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# The slices draw about 100 mW each and the drop analysis takes each slice's
# current in at the middle of every M6 supply pin, so M7 straps cross those
# pins every 2.7 um per rail (at 10.8 um that M6 run alone dropped 8 mV).
# M8 and M9 straps are 2 um wide, the widest the deck allows.
set m7_strap {width 0.544 spacing 0.806 pitch 2.7 offset 1.0}
set m8_strap {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
set m9_strap_width 2.0
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Bumps: 16 um pads on a 25 um grid, the rails alternating by column and
# staggered by row, so that each rail has a pad every 50 um both ways
set pad_size 16.0
set pad_pitch 25.0
set pad_straps {-6.0 0.0 6.0}
set pad_rows {-5.6 0.0 5.6}

# Scan
set scan_chains 16
set ring_chain 15
set scan_ring_clock ring_clk
set scan_enable scan_en
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set scan_inverter INVx1_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L
set scan_trunk_buffer BUFx12_ASAP7_75t_L
set scan_enable_fanout 24
set scan_trunk_fanout 6

# Layout cells
set layout_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* ICGx*DC_*}
set port_buffer BUFx4_ASAP7_75t_L

# Placement
set place_density 0.45
set place_setup_margin 0
set clock_wire_layer M5

# Clock tree
# The trunk runs 900 um from the west end to the far tap, and the slices' own
# insertion is added behind it. Strong buffers at up to 150 um apart keep the
# trunk shallow, which the port budgets pay for through the clock derates.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_buffer_distance 150
set clock_cluster_size 20
set clock_max_skew 30
set cts_setup_margin 10
set cts_hold_margin 10

# Hold is repaired at the fast corner too
set repair_corners {SS FF}

# Routing
# Extraction counts the vias' resistance, as sign-off's does. Without it the
# top's clock reads earlier than at sign-off, and the mean of its registers
# moves against the descriptor inputs' capture registers, so the last repair
# judged the inputs' windows up to 10 ps off.
set extract_cut_resistance 1
set route_setup_margin 5
set route_hold_margin 5
set fill_cells {}
foreach flavor $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
