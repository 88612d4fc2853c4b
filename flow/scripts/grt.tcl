source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8

read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# GLOBAL ROUTE
# M2 carries the pin access under the follow-pins, so it keeps a little more in reserve than
# the platform's own 0.25 on the other layers.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-$max_routing_layer 0.25

# The stage keeps a congested result, so that it can be judged. Detailed routing must not
# start from it while the congestion report lists any overflow.
global_route -congestion_iterations 30 -congestion_report_file $reports_dir/5_1_grt_congestion.rpt \
  -allow_congestion -verbose

write_db $results_dir/5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
report_path_groups $reports_dir/5_1_grt_groups.rpt
set summary [open $reports_dir/5_1_grt_summary.rpt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "cells [llength [$block getInsts]]"
close $summary
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew capacitance fanout} \
  > $reports_dir/5_1_grt_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 1 -fields {slew capacitance fanout} \
  > $reports_dir/5_1_grt_hold.rpt
report_clock_skew > $reports_dir/5_1_grt_skew.rpt
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/5_1_grt.png
