source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8

read_db $results_dir/3_repair.odb
read_constraints
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, where it
# is nearer 19, so the estimate follows M5.
set_wire_rc -clock -layer M5

# Repair and tree buffers join no group. Those left inside the fence join u_eq, so that
# legalization does not have to carry them out of it.
proc join_fence {block} {
  set region [lindex [$block getRegions] 0]
  set fence [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] \
        && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "Cells joining the u_eq fence: $joined"
}

# MACRO CLOCK PINS
# The tree builder puts the fakerams on a macro tree of their own, clocked well before the
# registers, which costs hold buffers at every read port. Their pins are taken off the clock
# before the tree and hung on the nearest register leaf after it.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# CLOCK TREE
# The tree builder pads the clock gates' branches to the insertion delay of their subtrees, and
# put 20 delay buffers (340 ps) ahead of the AXI gate. -no_insertion_delay leaves them out.
# s_axi_aclk sits on the AXI gate's net beside axi_clk, and two clocks there stop the tree
# builder (CTS-0114). It is dropped here and comes back with the SDC after the tree.
delete_generated_clock [get_clocks s_axi_aclk]
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -no_insertion_delay
report_cts -out_file $reports_dir/4_cts_tree.rpt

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

foreach entry $macro_pins {
  lassign $entry iterm net_name
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [register_leaves $block $net_name] {
    lassign $leaf net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf found below $net_name for [$macro getName]"
  }
  $iterm connect $best
  puts "[$macro getName] clk on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

join_fence $block
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets follow the tree's mean arrival, so the SDC is read again once the tree is
# in. The platform RC file comes with it and resets the clock wires.
set ::clock_tree_built 1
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
