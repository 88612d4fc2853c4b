source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] flavors.tcl]
read_other_flavors [list [list "" $corner_tag]]

# WORST PATHS ON SIGN-OFF'S PARASITICS
# The final database is timed with the SPEF that sign-off extracted at this corner, one corner
# a session. Input pins are listed, so that wire and cell delay can be told apart.
read_db $results_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
report_checks -path_delay $::env(PATHS_DELAY) -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {input_pins fanout} -digits 4 > $::env(PATHS_REPORT)
