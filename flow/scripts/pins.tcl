source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/2_2_macros.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "No port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# CAPTURE ROW EXTENT
set capture_top 0
set capture_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set capture_top [expr {max($capture_top, [[$inst getBBox] yMax])}]
    set capture_east [expr {max($capture_east, [[$inst getBBox] xMax])}]
  }
}
set capture_top [expr {$capture_top / double($dbu) + $channel_mouth}]
set capture_east [expr {$capture_east / double($dbu) + $channel_mouth}]

# CLOCK
# The clock root sits at the southwest corner, so clk is placed by hand on
# the first M6 track above 2 um.
set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set m6_offset [lindex $m6_tracks 0]
set m6_pitch [expr {[lindex $m6_tracks 1] - $m6_offset}]
set clk_y [expr {($m6_offset + ceil((2000.0 - $m6_offset) / $m6_pitch) * $m6_pitch) / $dbu}]
place_pin -pin_name clk -layer M6 -location [list 0 $clk_y] -pin_size {0.4 0.032} \
  -force_to_die_boundary

# WEST
# Band and feedback inputs stay above the capture row so that their input
# registers can sit near the pins.
set west [format "left:%.2f-%.2f" $capture_top [expr {$die_height - $core_margin}]]
foreach bus {band0_iq band1_iq fb_iq} {
  set_io_pin_constraint -pin_names [ports $bus*] -region $west -group -order
}
set_io_pin_constraint -pin_names [concat [ports band0_valid] [ports band1_valid] \
  [ports fb_band] [ports fb_valid]] -region $west

# EAST
set_io_pin_constraint -pin_names [concat [ports out_iq*] [ports out_valid]] \
  -region right:* -group -order

# NORTH
set north [format "top:%.2f-%.2f" $core_margin [expr {$die_width / 2}]]
foreach bus {s_axi_awaddr s_axi_wdata s_axi_wstrb s_axi_araddr s_axi_rdata} {
  set_io_pin_constraint -pin_names [ports $bus*] -region $north -group -order
}
set axi_single {}
foreach name [ports s_axi_*] {
  if {![regexp {\[} $name]} {
    lappend axi_single $name
  }
}
set axi_single [concat $axi_single [ports s_axi_bresp*] [ports s_axi_rresp*]]
set_io_pin_constraint -pin_names $axi_single -region $north

# SOUTH
# Each scan chain has its in and out pin side by side in its own eighth of
# the south edge. Reset and test pins go east of the capture row.
set span [expr {($die_width - 2 * $core_margin) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x0 [expr {$core_margin + $chain * $span}]
  set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] \
    -region [format "bottom:%.2f-%.2f" $x0 [expr {$x0 + $span}]] -group -order
}
set_io_pin_constraint -pin_names [list rst_n test_mode scan_en] \
  -region [format "bottom:%.2f-%.2f" $capture_east [expr {$die_width - $core_margin}]]

place_pins -hor_layers $pin_layers_we -ver_layers $pin_layers_ns -min_distance 2 -min_distance_in_tracks

write_db $results_dir/2_3_pins.odb
