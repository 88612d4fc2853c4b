source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set results_dir $::env(PNR_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir

set_thread_count $thread_count

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef

source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the drop
  # analysis (PSM-0021). The resistances are the extraction rules' own, and
  # the capacitance is M7's, since these layers carry supply only.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

# Worst and total negative setup slack of each path group, in ps.
proc report_path_groups {file} {
  set groups [sta::path_group_names]
  foreach group $groups {
    set worst($group) ""
    set total($group) 0.0
    set failing($group) 0
    set ends($group) 0
  }
  foreach pin [sta::endpoints] {
    foreach group $groups {
      set slack [sta::endpoint_slack $pin $group max]
      if {$slack eq "Inf" || $slack > 1e29} continue
      incr ends($group)
      if {$worst($group) eq "" || $slack < $worst($group)} {
        set worst($group) $slack
      }
      if {$slack < 0} {
        set total($group) [expr {$total($group) + $slack}]
        incr failing($group)
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-14s %9s %11s %8s %8s" group wns_ps tns_ps failing ends]
  foreach group $groups {
    if {$ends($group) == 0} continue
    puts $out [format "%-14s %9.1f %11.1f %8d %8d" $group $worst($group) $total($group) \
      $failing($group) $ends($group)]
  }
  close $out
}
