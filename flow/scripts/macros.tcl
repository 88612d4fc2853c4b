source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eq_cells.tcl]

read_db $results_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_offset [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_offset}]

# FIND MACROS
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {(u_ref0|u_ref1|u_fb0|u_fb1)[./]u_macro$} [$inst getName] -> unit] \
      && $master eq "fakeram_256x64"} {
    set macro($unit) $inst
  } elseif {[regexp {u_sets[./]u_macro$} [$inst getName]] && $master eq "fakeram7_128x64"} {
    set macro(u_sets) $inst
  } else {
    error "Unexpected macro [$inst getName] ($master)"
  }
}
foreach unit [concat $capture_order u_sets] {
  if {![info exists macro($unit)]} {
    error "No macro found for $unit"
  }
}

# Rows start at the core edge, so a macro is snapped to the site grid in x
# and to whole rows in y, and is then moved up row by row until its M4 pins
# sit on M4 tracks (every eighth row, 2.16 um).
proc place_on_grid {inst orient x y} {
  global core site_width row_height m4_offset m4_pitch
  $inst setOrient $orient
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  for {set step 0} {$step < 8} {incr step} {
    $inst setLocation $x $y
    set on_track 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      if {(([$box yMin] + [$box yMax]) / 2 - $m4_offset) % $m4_pitch != 0} {
        set on_track 0
        break
      }
    }
    if {$on_track} {
      $inst setPlacementStatus FIRM
      return
    }
    set y [expr {$y + $row_height}]
  }
  error "No on-track location for [$inst getName]"
}

# CAPTURE ROW
# Two facing pairs along the south edge from the west corner. The west macro
# of a pair is turned R180 and the east one mirrored MX, so the pins of both
# face the channel between them and rd_out is at the north end.
set channel [expr {round($capture_channel * $dbu)}]
set pair_gap [expr {round($capture_pair_gap * $dbu)}]
set x [$core xMin]
set y [$core yMin]
foreach {west east} $capture_order {
  place_on_grid $macro($west) [dict get $capture_orient $west] $x $y
  set x [expr {[[$macro($west) getBBox] xMax] + $channel}]
  place_on_grid $macro($east) [dict get $capture_orient $east] $x $y
  set x [expr {[[$macro($east) getBBox] xMax] + $pair_gap}]
}
set capture_top [[$macro(u_ref0) getBBox] yMax]

# EQUALIZER REGION BOX
# The fence holds u_eq at eq_density, counting every flop at the area of its
# scan twin. It is centred between the capture row and the north edge and
# west of the die centre, and is at most 80% of that band tall.
set sdfh_area {}
foreach drive {1 2 3} {
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
  dict set sdfh_area DFFHQNx${drive}_ASAP7_75t_L \
    [expr {double([$scan_master getWidth]) * [$scan_master getHeight]}]
}
set eq_area 0.0
foreach inst [equalizer_cells $block] {
  set master [$inst getMaster]
  if {[dict exists $sdfh_area [$master getName]]} {
    set eq_area [expr {$eq_area + [dict get $sdfh_area [$master getName]]}]
  } else {
    set eq_area [expr {$eq_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set eq_area [expr {$eq_area / ($dbu * $dbu)}]
set region_area [expr {$eq_area / $eq_density * $dbu * $dbu}]
set band_bottom [expr {$capture_top + round(($channel_mouth + [lindex $macro_halo 1]) * $dbu)}]
set band_top [$core yMax]
set region_height [expr {min(0.8 * ($band_top - $band_bottom), sqrt($region_area))}]
set region_height [expr {round($region_height / $row_height) * $row_height}]
set region_width [expr {round($region_area / $region_height / $site_width) * $site_width}]
set centre_y [expr {($band_bottom + $band_top) / 2}]
set centre_x [expr {[$core xMin] + $eq_center_x * [$core dx]}]
set region_x0 [expr {$centre_x - $region_width / 2}]
set region_y0 [expr {$centre_y - $region_height / 2}]

# u_sets stands west of the fence at its height with its pins facing east.
# If that would leave the core, the fence moves east.
set sets_width [[$macro(u_sets) getMaster] getWidth]
set sets_height [[$macro(u_sets) getMaster] getHeight]
set sets_space [expr {round($sets_gap * $dbu)}]
set sets_x [expr {$region_x0 - $sets_space - $sets_width}]
if {$sets_x < [$core xMin]} {
  set region_x0 [expr {$region_x0 + [$core xMin] - $sets_x}]
  set sets_x [$core xMin]
}
set region_x0 [expr {[$core xMin] + round(double($region_x0 - [$core xMin]) / $site_width) * $site_width}]
set region_y0 [expr {[$core yMin] + round(double($region_y0 - [$core yMin]) / $row_height) * $row_height}]
set sets_y [expr {$region_y0 + ($region_height - $sets_height) / 2}]
place_on_grid $macro(u_sets) $sets_orient $sets_x $sets_y

puts [format "u_eq %.1f um2 with scan flops, fence %.2f x %.2f um at (%.2f, %.2f)" \
  $eq_area [expr {$region_width / double($dbu)}] [expr {$region_height / double($dbu)}] \
  [expr {$region_x0 / double($dbu)}] [expr {$region_y0 / double($dbu)}]]
foreach {name value} [list eq_region_x0 $region_x0 eq_region_y0 $region_y0 \
    eq_region_x1 [expr {$region_x0 + $region_width}] \
    eq_region_y1 [expr {$region_y0 + $region_height}] eq_cell_area $eq_area] {
  odb::dbDoubleProperty_create $block $name $value
}

# HALOS AND BLOCKAGES
# Hard blockage under each macro and its halo. Soft blockages cover only the
# north mouth of each pair's channel, where the pin escapes leave the row.
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
foreach unit [concat $capture_order u_sets] {
  set inst $macro($unit)
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] $inst
  puts [format "%-7s %-5s at (%.3f, %.3f)" $unit [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set mouth [expr {round($channel_mouth * $dbu)}]
foreach {west east} $capture_order {
  set x0 [expr {[[$macro($west) getBBox] xMax] + $halo_x}]
  set x1 [expr {[[$macro($east) getBBox] xMin] - $halo_x}]
  set blockage [odb::dbBlockage_create $block $x0 [expr {$capture_top - $mouth}] \
    $x1 [expr {$capture_top + $mouth}]]
  $blockage setSoft
}

# TAPCELLS
# Taps go in after the macros so that rows are cut around them and every
# short row beside a macro still gets its own endcaps.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $row_halo 0] \
  -halo_width_y [lindex $row_halo 1]

write_db $results_dir/2_2_macros.odb
