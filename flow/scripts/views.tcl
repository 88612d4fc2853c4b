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
source [file join [file dirname [info script]] flavors.tcl]
read_other_flavors [list [list "" $tag]]

read_db $results_dir/6_final.odb

# CONSTRAINTS
# The SDC has no port drivers or loads. The model would otherwise carry the driver's delay in
# every input arc and the load in every output arc, and the top adds its own of both.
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
# The model writer drops every arc of a clock defined inside the block, which left the AXI ports
# without arcs and gave s_axi_aclk an arc from itself. With the generated clocks deleted, clk
# reaches the AXI registers and s_axi_aclk through the AXI clock gate, so those arcs are related
# to clk. The SoC defines s_axi_aclk again on the instance's output and times the AXI ports
# against it.
report_worst_slack -max
report_worst_slack -min
delete_generated_clock -all
write_timing_model -library_name $name -cell_name $design $views_dir/$name.lib

# ABSTRACT
# The SoC straps its grid onto the M9 supply pins, so M9 is left free of obstructions. Below it
# the routing layers are obstructed in full and M8 only where the block's own straps run.
proc rect_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {$value / double($dbu)}}]
}

if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set obstruction "  OBS\n"
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] <= $top_level} {
      append obstruction "    LAYER [$layer getName] ;\n     RECT  [rect_um [$block getDieArea]] ;\n"
    } elseif {[$layer getName] ne $pdn_pin_layer} {
      set straps {}
      foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
              lappend straps [rect_um $box]
            }
          }
        }
      }
      if {[llength $straps] > 0} {
        append obstruction "    LAYER [$layer getName] ;\n"
        foreach strap [lsort -unique $straps] {
          append obstruction "     RECT  $strap ;\n"
        }
      }
    }
  }
  append obstruction "  END\n"

  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  set lef [open $views_dir/$design.lef]
  set text [read $lef]
  close $lef
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no obstruction section in $views_dir/$design.lef"
  }
  set lef [open $views_dir/$design.lef w]
  puts -nonewline $lef [string replace $text [expr {$start + 1}] [expr {$end + 6}] $obstruction]
  close $lef
}
