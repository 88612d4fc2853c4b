source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] flavors.tcl]
read_other_flavors {{slow SS} {fast FF}}

read_db $results_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SHIFT_SDC_OUT)
