source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8

read_db $results_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Global route keeps a congested result. The router does not start from one.
set congestion $reports_dir/5_1_grt_congestion.rpt
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global route left overflow, see $congestion"
}

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -verbose 1

write_db $results_dir/5_2_route.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_path_groups $reports_dir/5_2_route_groups.rpt
set summary [open $reports_dir/5_2_route_summary.rpt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "cells [llength [$block getInsts]]"
close $summary
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew capacitance fanout} \
  > $reports_dir/5_2_route_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 1 -fields {slew capacitance fanout} \
  > $reports_dir/5_2_route_hold.rpt
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/5_2_route.png
