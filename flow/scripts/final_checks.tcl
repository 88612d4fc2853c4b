proc placed_area_um2 {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  return $area
}

proc row_area_um2 {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  }
  return $area
}

# The deck wants every site of every row taken.
proc check_rows_filled {block} {
  set rows [row_area_um2 $block]
  set open [expr {$rows - [placed_area_um2 $block]}]
  if {abs($open) > 0.01} {
    error [format "rows not filled: %.3f um2 of %.3f um2 open" $open $rows]
  }
}

proc check_supply_pins {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, first [lindex $open 0]"
  }
}
