source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] fence.tcl]
set_thread_count 8

# HOLD AT FF
# The clk/axi_clk crossings are left out of hold repair in the two-corner sessions, where they
# read 150 to 200 ps short. They are repaired here, with the fast corner alone.
read_db $results_dir/4_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# HOLD REPAIR
set before [open $reports_dir/4_hold_before.rpt w]
puts $before "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $before "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $before
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports_dir/4_hold_before_paths.rpt
set before_count [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -setup_margin 0
set hold_buffers [expr {[llength [$block getInsts]] - $before_count}]

join_fence $block
detailed_placement
check_placement -verbose
global_connect
write_db $results_dir/4_hold.odb

# REPORTS
estimate_parasitics -placement
set summary [open $reports_dir/4_hold_summary.rpt w]
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "setup_wns_ff_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "hold_buffers $hold_buffers"
puts $summary "cells [llength [$block getInsts]]"
close $summary
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} \
  > $reports_dir/4_hold_paths.rpt
