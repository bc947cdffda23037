# ce_slice floorplan

set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

# Round a length up to a multiple of a step
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the outline from the measured area, unless it is frozen
if {[info exists ::env(DIE_SIZE)]} {
  set die_size $::env(DIE_SIZE)
}
if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
} else {
  set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
  set core_width [expr {sqrt($core_area / $aspect_ratio)}]
  set die_width [snap_up [expr {$core_width + 2 * $core_margin}] [expr {4 * $site_width}]]
  set die_height [snap_up [expr {$aspect_ratio * $die_width}] [expr {8 * $row_height}]]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" \
  $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]

# Find the macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set tile_macros [macros_of fakeram7_64x256]
set table_macros [macros_of fakeram_256x64]
if {[llength $tile_macros] != 4 || [llength $table_macros] != 2} {
  error "floorplan: expected four tile and two table macros, found $tile_macros $table_macros"
}

# Stack the columns from south to north: tile A, tile B, size table bank.
# The tile wrapper names its macros A low, A high, B low, B high, so the low
# halves and bank 0 go west and the high halves and bank 1 go east. Macro
# origins sit on multiples of 2.16 um, where rows and M4 tracks meet, so the
# macros' M4 pins lie on tracks.
set column(west) [list [lindex $tile_macros 0] [lindex $tile_macros 2] [lindex $table_macros 0]]
set column(east) [list [lindex $tile_macros 1] [lindex $tile_macros 3] [lindex $table_macros 1]]
set macro_step 2.16

foreach side {west east} {
  set y [snap_up [expr {$core_bottom + $south_band}] $macro_step]
  foreach name $column($side) {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    if {$side eq "west"} {
      set x $core_left
      set orient MY
      set pin_edge [expr {$x + $width}]
      set keepout [list $pin_edge $y [expr {$pin_edge + $macro_pin_keepout}] [expr {$y + $height}]]
    } else {
      set x [expr {$core_right - $width}]
      set orient R0
      set keepout [list [expr {$x - $macro_pin_keepout}] $y $x [expr {$y + $height}]]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    # Keep every cell off the pin edge, so that the pins stay open to the
    # router. A soft keep-out let the placers and the clock gate sizing put
    # registers there, and hold buffers find room just outside it. The rows
    # are cut back to the keep-out's edge below.
    set dbu_box {}
    foreach value $keepout { lappend dbu_box [expr {round($value * 1000)}] }
    odb::dbBlockage_create $block {*}$dbu_box
    puts [format "floorplan: %s %s at %.2f %.2f" $name $orient $x $y]
    set y [snap_up [expr {$y + $height + $macro_gap}] $macro_step]
  }
}

# Taps, with rows cut around the macros. The macros stand flush with the
# core's east and west edges, so the wider halo in x only takes the rows out
# of the pin-edge keep-outs, and no end cap stands inside one.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {max($macro_halo, $macro_pin_keepout)}] -halo_width_y $macro_halo

# Power grid, with the M6 straps as the block's supply pins
proc strap_options {settings} {
  set options {}
  dict for {key value} $settings { lappend options -$key $value }
  return $options
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' M4 supply bars join the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Ordered port lists
proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc byte_lane {lane} {
  set pins {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pins "axi_wdata\[[expr {8 * $lane + $bit}]\]"
  }
  lappend pins "axi_wstrb\[$lane\]"
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pins "axi_rdata\[[expr {8 * $lane + $bit}]\]"
  }
  return $pins
}

proc channel_pins {groups} {
  set pins {}
  foreach group $groups {
    lappend pins {*}[bus_bits $group]
  }
  return $pins
}

# Spread pins over one stretch of an edge, one every few M5 tracks
proc place_edge {pins layer edge from to} {
  set pitch 0.048
  set offset 0.012
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  set last [expr {int(floor(($to - $offset) / $pitch))}]
  set count [llength $pins]
  set step [expr {double($last - $first) / max($count - 1, 1)}]
  if {$count > 1 && $step < 2.0} {
    error "floorplan: $count pins do not fit between $from and $to um"
  }
  set index 0
  foreach pin $pins {
    set x [expr {$offset + $pitch * ($first + round($index * $step))}]
    set y [expr {$edge eq "south" ? 0.0 : $::die_height}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# South edge, as the L2 slice's pins face it
set south_pins {}
for {set lane 0} {$lane < 32} {incr lane} { lappend south_pins {*}[byte_lane $lane] }
lappend south_pins {*}[channel_pins {axi_awvalid axi_awready axi_awid* axi_awaddr* axi_awlen* axi_awsize*}]
lappend south_pins {*}[channel_pins {axi_wvalid axi_wready axi_wlast}]
lappend south_pins {*}[channel_pins {axi_bvalid axi_bready axi_bid* axi_bresp*}]
lappend south_pins {*}[channel_pins {axi_arvalid axi_arready axi_arid* axi_araddr* axi_arlen* axi_arsize*}]
lappend south_pins {*}[channel_pins {axi_rvalid axi_rready axi_rlast axi_rid* axi_rresp*}]
for {set lane 32} {$lane < 64} {incr lane} { lappend south_pins {*}[byte_lane $lane] }
place_edge $south_pins $south_pin_layer south 1.0 [expr {$die_width - 1.0}]

# North edge, with the clock pin in the middle under the spine's tap
set north_west [channel_pins {ring_in_valid ring_in_data* ring_out_valid ring_out_data* \
  ring_clk ring_rst_n scan_en scan_in* scan_out* tdone_valid tdone_ready tdone_data* \
  slice_busy ring_wake}]
set north_east [channel_pins {rst_n tcmd_valid tcmd_ready tcmd_data*}]
set middle [expr {$die_width / 2.0}]
place_edge $north_west $north_pin_layer north 2.0 [expr {$middle - 1.0}]
place_edge clk $north_pin_layer north $middle $middle
place_edge $north_east $north_pin_layer north [expr {$middle + 1.0}] [expr {$die_width - 2.0}]

# Every port must have its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place: [lrange $unplaced 0 9]"
}
