source [file join [file dirname [info script]] setup.tcl]
set_thread_count 14

read_db $results_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Global route keeps a congested result. The router does not start from one.
foreach congestion [list $reports_dir/5_1_grt_congestion.rpt $reports_dir/5_1_grt_congestion_repair.rpt] {
  if {[file exists $congestion] && [file size $congestion] > 0} {
    error "global route left overflow, see $congestion"
  }
}

# DETAILED ROUTE
# The routing layers come from read_constraints (set_routing_layers). The first three passes
# rip up every net and take most of the time (22, 49 and 30 minutes in r06, at 14 and 8 threads);
# later passes work only where markers remain. The marker file is written every pass, so that a
# run can be judged while it goes.
set route_args [list -output_drc $reports_dir/5_2_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 40 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Diodes where the routed wires break the antenna ratio, then the router again over the
# changed nets, up to three rounds. What is left is counted in the report.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports_dir/5_2_route_antenna_$round.rpt]
  puts "Antenna round $round: $violations nets in violation"
  if {$violations == 0} break
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports_dir/5_2_route_antenna.rpt

write_db $results_dir/5_2_route.odb

# REPORTS
# The extractor does not annotate the timer by itself, so its SPEF is read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_2_route.spef
read_spef $results_dir/5_2_route.spef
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
