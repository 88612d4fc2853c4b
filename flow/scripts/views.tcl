source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set results_dir $::env(PNR_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set design libeccio_duc

set_thread_count $thread_count

# LIBRARIES
# One corner a session. With both corners loaded, the fast model gets the slow corner's
# clock-to-output, which would hide hold misses at the top.
set tag [dict get {slow SS fast FF} $corner]
set name ${design}_[string tolower $tag]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef
source $platform_dir/liberty_suppressions.tcl
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_db $results_dir/6_final.odb

# CONSTRAINTS
# The SDC has no input drivers. The model would otherwise carry the driver's delay in every
# input arc, and the top adds its own.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The extractor only warns on a database without detailed routes and writes no SPEF. Nor does
# it annotate the timer, so the model is timed from the SPEF read back.
set spef $views_dir/$name.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "no parasitics extracted, $spef not written"
}
read_spef $spef
report_parasitic_annotation

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $name -cell_name $design $views_dir/$name.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
