source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fence.tcl]
set_thread_count 4

# The tree is hooked up in a session of its own. In the tree builder's session, timing queries
# crashed (signal 11) once the AXI gate's pin had moved.
read_db $results_dir/4_1_tree.odb
read_constraints
set block [ord::get_db_block]
set clk_root [$block findNet clk_root]
set core [$block getCoreArea]
set_wire_rc -clock -layer M5

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set gate_inst ""
foreach inst [$block getInsts] {
  if {[regexp $axi_gate_pattern [$inst getName]]} {
    set gate_inst $inst
  }
}
set gate_pin [$gate_inst findITerm CLK]
set axi_port [$block findBTerm s_axi_aclk]
set axi_net [[$gate_inst findITerm GCLK] getNet]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [list [$inst findITerm clk] clk_root]
  }
}

# Leaf nets of the ungated tree below each macro's former net, with their drivers.
proc register_leaves {block root_name} {
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers > 0 && $driver ne "NULL"} {
      lappend leaves [list $net [$driver getInst]]
    }
  }
  return $leaves
}

# CLOCK PINS ON THE TREE
# The AXI gate and the fakerams each get a buffer of their own on the clk net from which their
# arrival comes nearest the core registers' mean (for the gate, its registers' arrival). Hung
# straight on the nearest leaf, the fakerams were clocked 90 ps after the registers, which made
# most of the 2,606 hold misses at their inputs. The candidates are the nets from the clk leaf
# nearest the pin up to the root. Arrivals are the rising edge's at the slow corner, since the
# mean_clock_arrival figures of a session with both corners loaded mix the corners for axi_clk.
$gate_pin connect $clk_root
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_register_arrival {latencies clock} {
  set total 0.0
  set count 0
  foreach pin [dict keys [dict get $latencies $clock]] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set core_mean [mean_register_arrival $latencies clk]
set axi_offset [expr {[mean_register_arrival $latencies axi_clk] \
  - [get_property [get_pins [$gate_inst getName]/CLK] arrival_max_rise]}]

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_tap {block iterm offset target} {
  lassign [pin_location $iterm] x y
  set net ""
  set nearest_distance 0
  foreach leaf [register_leaves $block clk_root] {
    lassign $leaf leaf_net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$net eq "" || $distance < $nearest_distance} {
      set net $leaf_net
      set nearest_distance $distance
    }
  }
  set best ""
  set best_error 0
  while {$net ne "" && $net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set arrival [get_property \
      [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set error [expr {abs($arrival + 25.0 + $offset - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best [list $net [$driver getInst] $arrival]
      set best_error $error
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$best eq ""} {
    error "no clk net found for [[$iterm getInst] getName]"
  }
  return $best
}

set taps [list [list $gate_pin axi_gate_clk [tree_tap $block $gate_pin $axi_offset $core_mean]]]
set index 0
foreach entry $macro_pins {
  lassign $entry iterm
  lappend taps [list $iterm macro_clk_$index [tree_tap $block $iterm 0.0 $core_mean]]
  incr index
}

# Every timing query comes before a pin moves: queries after a move crashed (signal 11).
$gate_pin disconnect
foreach tap $taps {
  lassign $tap iterm name choice
  lassign $choice tree_net driver arrival
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $iterm connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_buf]
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $net
  lassign [$driver getLocation] driver_x driver_y
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s (%.1f ps), core mean %.1f ps" [[$iterm getInst] getName] \
    [$tree_net getName] $arrival $core_mean]
}
puts [format "AXI offset %.1f ps" $axi_offset]

set best ""
set best_distance 0
lassign [pin_center $axi_port] pin_x pin_y
foreach leaf [register_leaves $block [$axi_net getName]] {
  lassign $leaf net driver
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no AXI register leaf found below [$axi_net getName]"
}
set port_net [odb::dbNet_create $block s_axi_aclk_port]
$port_net setSigType CLOCK
$axi_port connect $port_net
set port_buf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] s_axi_aclk_buf]
[$port_buf findITerm A] connect $best
[$port_buf findITerm Y] connect $port_net
$port_buf setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 3000)}] \
  [expr {min($pin_y, [$core yMax]) - 2000}]
$port_buf setPlacementStatus PLACED
puts "s_axi_aclk driven from [$best getName], [expr {$best_distance / 1000.0}] um from its driver"

join_fence $block
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets follow the tree's mean arrival, so the SDC is read again once the tree is
# in. The platform RC file comes with it and resets the clock wires. The timer's graph is built
# again first, since it kept axi_clk's old source path through the moved gate.
sta::network_changed
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max > $reports_dir/4_cts_before_repair.rpt
report_tns -max >> $reports_dir/4_cts_before_repair.rpt
report_worst_slack -min >> $reports_dir/4_cts_before_repair.rpt
report_tns -min >> $reports_dir/4_cts_before_repair.rpt

# TIMING REPAIR
repair_timing -setup -setup_margin 0 -max_passes 8 -skip_pin_swap

# With both corners loaded, axi_clk takes the slow corner's latency up to its gate at the fast
# corner too, which puts the crossings between clk and axi_clk 150 to 200 ps short of hold that
# are not. Their hold is left to sign-off, one corner at a time, and the exception is lifted
# after repair.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -setup_margin 0
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks axi_clk]
unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks clk]
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
puts "Hold buffers: $hold_buffers"

join_fence $block
detailed_placement
check_placement -verbose
global_connect
write_db $results_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
report_path_groups $reports_dir/4_cts_groups.rpt
set summary [open $reports_dir/4_cts_summary.rpt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "cells [llength [$block getInsts]]"
puts $summary "hold_buffers $hold_buffers"
close $summary
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew capacitance fanout} \
  > $reports_dir/4_cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 1 -fields {slew capacitance fanout} \
  > $reports_dir/4_cts_hold.rpt
report_clock_skew > $reports_dir/4_cts_skew.rpt
report_design_area > $reports_dir/4_cts_area.rpt
report_cell_usage -file $reports_dir/4_cts_cells.rpt
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/4_cts.png
