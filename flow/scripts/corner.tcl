source [file join [file dirname [info script]] settings.tcl]

# ONE CORNER
# Stages that judge the tree or hold load one corner alone, as sign-off does. With both loaded,
# axi_clk takes the slow corner's latency up to its gate at the fast corner too.
set corner $::env(CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set results_dir $::env(PNR_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
set_thread_count $thread_count

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef
source $platform_dir/liberty_suppressions.tcl
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}
