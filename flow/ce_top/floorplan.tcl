# ce_top floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
set m5_pitch 0.048

# Round a length to a multiple of a step
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Find the slices by master, in name order
set slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_names [$inst getName]
  }
}
set slices [lmap name [lsort -dictionary $slice_names] {$block findInst $name}]
if {[llength $slices] != $slice_count} {
  error "floorplan: expected $slice_count slices, found [llength $slices]"
}

# Measure the slice outline and the top's own cells
set slice [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Size the die: one row of slices with plain channels, the band of AXI port
# buffers below it and the spine above it. The slices stand on a pitch that
# is a multiple of both the site and the M5 track pitch, so that every
# slice's pins land on the top's tracks, and the channel takes what is left
# of its width.
set slice_step [snap_down [expr {$slice_width + $channel_width}] [expr {8 * $site_width}]]
set channel [expr {$slice_step - $slice_width}]
set row_width [expr {$slice_count * $slice_width + ($slice_count - 1) * $channel}]
set spine_height [snap_up [expr {$cell_area * $cell_growth / $spine_utilization / $row_width}] [expr {8 * $row_height}]]
set spine_height [expr {max($spine_height, $spine_min_height)}]
set core_left [snap_up $core_margin [expr {8 * $site_width}]]
set core_bottom [snap_up $core_margin $row_height]
set die_width [snap_up [expr {2 * $core_left + $row_width}] [expr {8 * $site_width}]]
set core_top [expr {$core_bottom + $south_band + $slice_height + $spine_height}]
set die_height [expr {$core_top + $core_bottom}]
set core_right [snap_down [expr {$die_width - $core_left}] $site_width]
puts [format "floorplan: slice %.2f x %.2f um, top cells %.0f um2, channel %.3f um, spine %.2f um, die %.2f x %.2f um" \
  $slice_width $slice_height $cell_area $channel $spine_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Place the slices in one row, all R0, above the band
set slice_bottom [expr {$core_bottom + $south_band}]
set slice_top [expr {$slice_bottom + $slice_height}]
set index 0
foreach inst $slices {
  set x [expr {$core_left + $index * ($slice_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $slice_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s R0 at %.3f %.3f" [$inst getName] $x $slice_bottom]
  incr index
}

# Keep cells out of the channels, which carry only wires
for {set index 1} {$index < $slice_count} {incr index} {
  set left [expr {$core_left + $index * ($slice_width + $channel) - $channel}]
  odb::dbBlockage_create $block [to_dbu $left] [to_dbu $slice_bottom] \
    [to_dbu [expr {$left + $channel}]] [to_dbu $slice_top]
}

# Pin centres of the slice's master, by pin name
set pin_x [dict create]
foreach mterm [$slice getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set pin_x [$mterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}

# AXI ports on the south edge, each straight under its slice pin
set index 0
foreach inst $slices {
  set origin [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  foreach port [get_ports "axi${index}_*"] {
    set name [get_full_name $port]
    set slice_pin [regsub "^axi${index}_" $name axi_]
    place_pin -pin_name $name -layer $axi_pin_layer -force_to_die_boundary \
      -location [list [expr {$origin + [dict get $pin_x $slice_pin]}] 0.0]
  }
  incr index
}

# Every other port at the spine's west end, on alternate layers
proc west_group {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return [lsort -dictionary $names]
}

set west_pins {}
foreach group {
  {ring_in_valid ring_in_ready ring_in_data*} {ring_out_valid ring_out_data*}
  {desc_valid desc_ready} {desc_data*} {cpl_valid cpl_ready} {cpl_data*}
  {clk ring_clk scan_clk rst_n ring_rst_n test_mode scan_en} {scan_in*} {scan_out*}
} {
  lappend west_pins {*}[west_group $group]
}
set spine_bottom [expr {$slice_top + $macro_halo}]
set spine_top [expr {$core_top - $macro_halo}]
set step [expr {($spine_top - $spine_bottom) / max([llength $west_pins] - 1, 1)}]
if {$step * [llength $west_pin_layers] < 2 * $m5_pitch} {
  error "floorplan: [llength $west_pins] west pins do not fit along the spine"
}
set index 0
foreach name $west_pins {
  set layer [lindex $west_pin_layers [expr {$index % [llength $west_pin_layers]}]]
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list 0.0 [expr {$spine_top - $index * $step}]]
  incr index
}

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

# Taps, with rows cut around the slices. The row pieces left in the channels
# are too narrow to keep, so the channels get no end caps under their
# blockages and stay free for wires.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Put each slice's clock gate, its spine segment's gate and their enable
# registers at the trunk's tap right above the slice's clock pin, so that
# only one slice tree lies below any gate. The root clock muxes go to the
# spine's west end, by the clock ports. Each cell takes the first free sites
# from its spot eastwards in the spine's lowest rows.
array set row_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} { continue }
  lappend row_cells([[$inst getBBox] yMin]) $inst
}

proc place_beside {names x y} {
  set block [ord::get_db_block]
  set site [expr {round($::site_width * $::dbu)}]
  set cursor [expr {round(floor($x / $::site_width) * $site)}]
  set row [expr {round((ceil(($y - $::core_bottom) / $::row_height - 1e-6) * $::row_height + $::core_bottom) * $::dbu)}]
  if {![info exists ::row_cells($row)]} { set ::row_cells($row) {} }
  set orient R0
  foreach site_row [$block getRows] {
    if {[lindex [$site_row getOrigin] 1] == $row} { set orient [$site_row getOrient] }
  }
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "floorplan: no instance $name"
    }
    set width [[$inst getMaster] getWidth]
    set free 0
    while {!$free} {
      set free 1
      foreach other $::row_cells($row) {
        set box [$other getBBox]
        if {[$box xMin] < $cursor + $width && [$box xMax] > $cursor} {
          set free 0
          set cursor [expr {[$box xMax] + ($site - [$box xMax] % $site) % $site}]
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation $cursor $row
    $inst setPlacementStatus FIRM
    lappend ::row_cells($row) $inst
    incr cursor $width
  }
}

# Instances by the start of their RTL name and by master; the database
# escapes the brackets
proc names_from {prefix {masters *}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0 &&
        [string match $masters [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set row_start [expr {$spine_bottom + $macro_halo}]
set index 0
foreach inst $slices {
  set origin [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set tap [expr {$origin + [dict get $pin_x clk] - 1.0}]
  set gates [concat [names_from "u_clock.g_tap\[$index\].u_slice_gate." ICG*] \
    [names_from "u_clock.g_tap\[$index\].u_segment_gate." ICG*]]
  set enables [concat [names_from "u_clock.slice_enable\[$index\]" *DF*] \
    [names_from "u_clock.segment_enable\[$index\]" *DF*]]
  set reset [names_from "u_clock.tap_rst_n\[$index\]" *DF*]
  if {[llength $gates] != 2 || [llength $enables] != 2 || [llength $reset] != 1} {
    error "floorplan: expected two gates, two enable registers and a reset stage at tap $index, found {$gates} {$enables} {$reset}"
  }
  place_beside $gates $tap $row_start
  place_beside $enables $tap [expr {$row_start + $row_height}]

  # Put the reset stage of this tap beside the slice's rst_n pin
  place_beside $reset [expr {$origin + [dict get $pin_x rst_n]}] [expr {$row_start + 2 * $row_height}]
  puts [format "floorplan: tap %d at %.2f um with %s" $index $tap [concat $gates $enables $reset]]
  incr index
}
place_beside [concat [names_from u_clock.u_core_mux.] [names_from u_clock.u_ring_mux.]] [expr {$core_left + 1.0}] $row_start

# Power grid: rails and M5 and M6 straps for the top's own cells, M7 straps
# that take the slices' M6 supply pins, and M8 and M9 up to the bumps
proc strap_options {settings} {
  set options {}
  dict for {key value} $settings { lappend options -$key $value }
  return $options
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[strap_options $m7_strap]
add_pdn_stripe -grid core -layer M8 {*}[strap_options $m8_strap]

# Three M9 straps under every pad column, each rail's columns 50 um apart
set rail_pitch [expr {2 * $pad_pitch}]
foreach net {VDD VSS} first [list $pad_pitch $rail_pitch] {
  foreach shift $pad_straps {
    set offset [expr {$first + $shift - $core_left}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_strap_width \
      -pitch $rail_pitch -offset $offset
  }
}

# The deck wants 45 nm between V6 cuts and the M8 to M9 vias need room too,
# so both get a cut pitch of their own
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# The slices' M6 supply straps join the M7 straps that cross them
define_pdn_grid -name slices -macro -cells $slice_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
pdngen

# Bump plan, printed as the sign-off's supply points: three points on each
# M9 strap under each pad, at the pad's centre and 5.6 um to either side
set half [expr {$pad_size / 2.0}]
foreach net {VDD VSS} first [list $pad_pitch $rail_pitch] {
  set points {}
  for {set y $first} {$y + $half <= $die_height} {set y [expr {$y + $rail_pitch}]} {
    for {set x $first} {$x + $half <= $die_width} {set x [expr {$x + $rail_pitch}]} {
      foreach shift $pad_straps {
        foreach row $pad_rows {
          lappend points [format {["M9", %.1f, %.1f]} [expr {$x + $shift}] [expr {$y + $row}]]
        }
      }
    }
  }
  puts "floorplan: [expr {[llength $points] / [llength $pad_straps] / [llength $pad_rows]}] $net pads"
  puts "sources.$net = \[[join $points {, }]\]"
}
