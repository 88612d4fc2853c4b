source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] fence.tcl]
set_thread_count 14

# HOLD ECO, ONE CORNER A SESSION
# Hold is judged on the extracted layout with one corner loaded, as sign-off does, and repaired
# where it misses. New buffers are placed among cells that stay locked, their nets are routed
# again, and the rest of the wiring is kept.
set stage $::env(ECO_STAGE)
set input $::env(ECO_INPUT)
read_db $results_dir/$input.odb
set block [ord::get_db_block]

# Cells in place stay locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set location([$inst getName]) [$inst getLocation]
  set master([$inst getName]) [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# OUTPUT BUFFERS
# Sign-off wants a buffer between each output port and the logic, and found six scan_out ports
# sharing a flop's net with other loads (r07). Every output that is not driven by a buffer alone
# gets one at its pin. The netlist changes here, ahead of the constraints, which the timer
# would drop.
set port_buffers {}
if {$::env(ECO_PORTS)} {
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set net [$port getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    if {[string match BUF* [[[$driver getInst] getMaster] getName]] \
        && [llength [$net getITerms]] == 1} continue
    set clean [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$clean]
    set port_net [odb::dbNet_create $block port_${clean}_buffered]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers [$port getName]
  }
  puts "Output port buffers: [llength $port_buffers] ([join $port_buffers { }])"
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_path_exceptions -hold -from [get_ports {rst_n s_axi_aresetn}]
set_input_delay {*}$::core_clock -min 0 [get_ports {rst_n s_axi_aresetn}]
# Sign-off's parasitics of the corner, where given, stand in for the flow's extraction.
set parasitics [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne "" ? $::env(ECO_SPEF) : "$results_dir/$input.spef"}]
read_spef $parasitics
puts "Parasitics: $parasitics"

set before [open $reports_dir/${stage}_before.rpt w]
puts $before "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $before "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $before "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
close $before
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports_dir/${stage}_before_paths.rpt

# SLEW BUFFERS
# Repair at global route judges slew on estimated wires, and a routed wire can be longer. With
# ECO_SLEW_BUFFER set, each net with a pin over that slew in ps on the routed parasitics and a
# logic cell as its one driver gets a BUFx4 at the driver, which takes all of the net's loads.
# The driver stays where it is with its input net and wires, so only the buffer's two nets are
# routed again below. A larger driver in its place would have to move and take its input net
# with it, whose new route can be slower. Flops are left alone, since their outputs carry
# timed paths; the slew stage gives them their SLVT twin.
set slew_limit [expr {[info exists ::env(ECO_SLEW_BUFFER)] && $::env(ECO_SLEW_BUFFER) ne "" \
  ? $::env(ECO_SLEW_BUFFER) : 0}]
set slew_nets {}
if {$slew_limit > 0} {
  set_max_transition $slew_limit [current_design]
  set file $results_dir/${stage}_slew_violators.txt
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  file delete $file
  set slew_report [open $reports_dir/${stage}_slew_buffers.rpt w]
  set seen {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} continue
    set net [get_nets -of_objects [get_pins $pin]]
    set name [get_full_name $net]
    if {$name in $seen} continue
    lappend seen $name
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts $slew_report "skip $pin at $slew ps: [llength $drivers] drivers"
      continue
    }
    set cell [get_cells -of_objects $drivers]
    set driver_cell [get_name [get_lib_cells -of_objects $cell]]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      puts $slew_report "skip $pin at $slew ps: driver [get_full_name $cell] $driver_cell is a flop"
      continue
    }
    lappend slew_nets [[sta::sta_to_db_net $net] getName]
    puts $slew_report "buffer net $name for $pin at $slew ps: driver [get_full_name $cell] $driver_cell"
  }
  puts $slew_report "nets to buffer: [llength $slew_nets], limit $slew_limit ps"
  close $slew_report
  # Back to the library's own limit, which sign-off also uses.
  set_max_transition 320 [current_design]
  puts "Slew buffers: [llength $slew_nets]"
}

# REPAIR
# A session that finds nothing to do leaves the wiring alone. The slow session can also repair
# slew (ECO_SLEW), where 10 pins were up to 17 ps over the limit at sign-off, and hold to a
# margin, since the flow's extraction read +2.4 ps where sign-off's read -0.006 ps (r07).
set hold_margin $::env(ECO_HOLD_MARGIN)
set repair_hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin}]
set buffer_nets [expr {[info exists ::env(ECO_BUFFER_NETS)] ? $::env(ECO_BUFFER_NETS) : ""}]
set repair [expr {$repair_hold || $::env(ECO_SLEW) || [llength $port_buffers] > 0 \
  || [llength $buffer_nets] > 0 || [llength $slew_nets] > 0}]
if {$repair} {
  global_route -start_incremental
}
if {$::env(ECO_SLEW)} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
}

# A buffer at the driver of each net named in ECO_BUFFER_NETS, to try the ECO route on a
# known small change, and a BUFx4 on each net that the slew check above chose.
set buffer_size {}
foreach name $buffer_nets {
  dict set buffer_size $name BUFx2_ASAP7_75t_L
}
foreach name $slew_nets {
  dict set buffer_size $name BUFx4_ASAP7_75t_L
}
dict for {name size} $buffer_size {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "buffer: no net $name"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "buffer: net $name has no driving cell"
  }
  set box [$driver getBBox]
  set dbu [$block getDbUnitsPerMicron]
  # Without its own names the command crashes (makeNewInstName).
  set clean [string map {[ _ ] {} / _} $name]
  insert_buffer -net $name -buffer_cell $size \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name eco_buffer$clean -net_name eco_net$clean
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists location($name)] || $master($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO cells, new or resized: [llength $changed]"

# The router stops after a fixed number of passes and may leave markers. The signal nets named
# in its last report are routed again from their guides.
set marked {}
set drc_report $reports_dir/${input}_drc.rpt
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach source [lrange [split [string trim $line]] 1 end] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          set net [$block findNet $name]
          if {$net ne "NULL" && $net ni $marked} {
            lappend marked $net
          }
        }
      }
    }
  }
  close $report
}
puts "Nets with router markers: [llength $marked]"

if {[llength $changed] > 0 || [llength $marked] > 0} {
  if {!$repair} {
    global_route -start_incremental
  }
  foreach inst $changed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # New and resized cells keep one site clear on each side, so that they take no pin access
  # from the locked cells beside them.
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement

  # Nets on a new or resized cell lose their wires and are routed again.
  set rerouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  foreach net $marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "Nets routed again: $rerouted"
  global_route -end_incremental

  # ROUTER SCOPE
  # The router gives track assignment to every net that has guides, and every net keeps those
  # of the full route, so a fresh session took up all 300,000 wires (r08). Guides are kept only
  # on the nets without wires, on clock nets, whose tapered wires the router may need to mend,
  # and on nets with a pin within 2 um of a changed cell, so that their wires can give way.
  # A routed net without guides is never ripped up in the router's first 16 passes. The guides
  # of the whole block are written first and read back after the route.
  set guide_file $results_dir/${stage}.guide
  write_guides $guide_file
  set changed_boxes {}
  set halo [$block micronsToDbu 2.0]
  foreach inst $changed {
    set box [$inst getBBox]
    lappend changed_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach net $marked {
    set box [$net getTermBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  proc scope_guides {block boxes} {
    set kept 0
    set cleared 0
    set open_nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getITermCount] + [$net getBTermCount] < 2} continue
      set unrouted [expr {[$net getWire] eq "NULL"}]
      set keep [expr {$unrouted || [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"}]
      if {!$keep} {
        set pins [$net getTermBBox]
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$pins xMin] <= $x1 && [$pins xMax] >= $x0 && [$pins yMin] <= $y1 && [$pins yMax] >= $y0} {
            set keep 1
            break
          }
        }
      }
      if {$keep} {
        incr kept
        if {$unrouted && [llength [$net getGuides]] == 0} {
          lappend open_nets [$net getName]
        }
      } elseif {[llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
      }
    }
    if {[llength $open_nets] > 0} {
      error "nets with neither wires nor guides: [lrange $open_nets 0 9]"
    }
    puts "Router scope: guides kept on $kept nets, cleared on $cleared"
  }

  proc restore_guides {block guide_file} {
    foreach net [$block getNets] {
      $net clearGuides
    }
    read_guides $guide_file
  }

  # The router can stop on a pin without an access point (DRT-1231) on a net that was not
  # touched. Its database is then as before, so the net named in the log loses its wires too
  # and the router is run again, up to three times.
  set log_file $results_dir/logs/$::env(ECO_LOG).log
  for {set attempt 1} {1} {incr attempt} {
    scope_guides $block $changed_boxes
    set failed [catch {detailed_route -output_drc $reports_dir/${stage}_drc.rpt -droute_end_iter 16 \
      -verbose 1} message]
    restore_guides $block $guide_file
    if {!$failed} break
    set log [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$attempt == 3 || [llength $pins] == 0} {
      error "detailed route failed: $message"
    }
    set pin_name [lindex $pins end]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    puts "Routing again without the wires of [$net getName] ($pin_name)"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set box [$net getTermBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set open_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [$net getITermCount] + [$net getBTermCount] >= 2} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets] > 0} {
    error "nets left without wires: [llength $open_nets] ([lrange $open_nets 0 9])"
  }
  check_antennas -report_file $reports_dir/${stage}_antenna.rpt
} elseif {$repair} {
  global_route -end_incremental
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
write_db $results_dir/$stage.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$stage.spef
read_spef $results_dir/$stage.spef
set summary [open $reports_dir/${stage}_summary.rpt w]
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "eco_cells [llength $changed]"
puts $summary "slew_buffers [llength $slew_nets]"
puts $summary "cells [llength [$block getInsts]]"
close $summary
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} \
  > $reports_dir/${stage}_paths.rpt
report_check_types -max_slew -violators > $reports_dir/${stage}_slew.rpt
