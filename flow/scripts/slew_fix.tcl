source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] flavors.tcl]

# SLEW AFTER ROUTING
# Repair at global route keeps a margin on the estimate, yet on the routed database of r16 two
# nets ended over the 320 ps limit at SS: the inverted test_mode, an INVx1 with six loads
# across 60 um, and a coefficient flop's QN with three far loads. The driver of each pin over
# the limit moves to its SLVT twin, which has the same layout, so no wire moves and the
# extraction stays valid. Drivers already in another flavour are left alone. What is still over
# the limit is reported for sign-off to judge, because a stronger cell would need a new route.
read_other_flavors [list [list "" $corner_tag]]
read_db $results_dir/5_4_balance.odb
foreach lef $other_flavor_lefs {
  read_lef $lef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# The extractor rewrites the routed wires and drops their patches, so the stage reads the ECO
# stage's extraction instead, as the balance does. Neither stage moves a wire.
read_spef $results_dir/5_3_eco.spef
set block [ord::get_db_block]

# Pins over a slew in ps, from the timer's own violator report.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  set file [file join $::results_dir slew_violators.txt]
  report_check_types -max_slew -violators > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      dict set pins $pin $slew
    }
  }
  close $handle
  file delete $file
  return $pins
}

proc slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set limit 320.0
lassign [slacks] start_setup start_hold
set report [open $reports_dir/5_5_slew.rpt w]
set before [slew_violators $limit]
puts $report [format "before: %d pins over %.0f ps; setup %.1f ps, hold %.1f ps (SS)" \
  [dict size $before] $limit $start_setup $start_hold]

# SWAPS
set swapped {}
dict for {pin slew} $before {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set old [get_property [get_lib_cells -of_objects $cell] name]
    if {[dict exists $swapped $name] || ![string match *_ASAP7_75t_L $old]} continue
    regsub {_ASAP7_75t_L$} $old _ASAP7_75t_SL new
    replace_cell $cell $new
    dict set swapped $name $new
    puts $report [format "swap %s %s to %s for %s at %.1f ps" $name $old $new $pin $slew]
  }
}

lassign [slacks] end_setup end_hold
set after [slew_violators $limit]
puts $report [format "after: %d swaps, %d pins over %.0f ps; setup %.1f ps, hold %.1f ps (SS)" \
  [dict size $swapped] [dict size $after] $limit $end_setup $end_hold]
dict for {pin slew} $after {
  puts $report "over: $pin $slew ps"
}
close $report
if {$end_setup < 0 || $end_hold < 0} {
  error "timing at SS missed after the swaps, see $reports_dir/5_5_slew.rpt"
}
write_db $results_dir/5_5_slew.odb
