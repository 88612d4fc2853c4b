source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] flavors.tcl]
read_other_flavors [list [list "" $corner_tag]]

# An arc of the model may differ from the block's own timing by 10 ps, about 1% of the clk
# period. Both come from the same timer, SPEF and constraints, so a setup arc agrees to rounding.
# An output arc is the block's unloaded arrival plus the driver's delay into a lumped load, and
# behind the weak drivers of out_iq the extracted wire makes the block a few ps slower.
set tolerance_ps 10.0

set liberty $::env(ARC_LIBERTY)
set report $::env(ARC_REPORT)

read_db $results_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARC_SPEF)

# The model writer times the block without derates, and the SoC derates the model as a cell.
unset_timing_derate

# BLOCK TIMING
# Setup margin of an input against its capture clock: data delay from the port, less the
# capture clock latency, plus the register's setup time, at the worst register. It is the
# value that the model writer puts in the setup arc.
proc setup_margin {port rf} {
  set worst ""
  foreach path_end [find_timing_paths -${rf}_from $port -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1] {
    if {![$path_end is_check] && ![$path_end is_gated_clock]} continue
    set path [$path_end path]
    set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
    set margin [expr {($delay - [$path_end target_clk_delay] + [$path_end margin]) * 1e12}]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return $worst
}

proc port_load_ff {port} {
  return [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
}

# Arrival at an output, from the clk edge that launches it (rise at 0, fall at half a period).
proc output_arrival {port rf} {
  set arrival [get_property [sta::get_port_pin $port] arrival_max_$rf]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

# LIBERTY
# The model is read as text: a pin's group, then each timing group in it with its related pin,
# type and tables.
set file [open $liberty]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
  error "$liberty is not in ps and fF"
}

proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
        }
      }
    }
  }
  error "unbalanced group at $start"
}

proc liberty_arc {name related type} {
  set start [string first "pin(\"$name\")" $::text]
  if {$start < 0} {
    return ""
  }
  set body [group_body $::text $start]
  set offset 0
  while {[set found [string first "timing()" $body $offset]] >= 0} {
    set timing [group_body $body $found]
    set offset [expr {$found + [string length $timing]}]
    if {[regexp "related_pin\\s*:\\s*\"$related\"" $timing]
        && [regexp "timing_type\\s*:\\s*$type\\s*;" $timing]} {
      set tables {}
      foreach {-> table index values} [regexp -all -inline \
          {(\w+)\([^)]*\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);\s*\}} $timing] {
        dict set tables $table [list [split [string map {" " ""} $index] ,] \
          [split [string map {" " ""} $values] ,]]
      }
      return $tables
    }
  }
  return ""
}

# Table value at a load, read linearly between its points. A scalar has no index.
proc table_value {table load} {
  lassign $table index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 1}]
  for {set point 1} {$point < $last && [lindex $index $point] < $load} {incr point} {}
  set x0 [lindex $index [expr {$point - 1}]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr {$point - 1}]]
  set y1 [lindex $values $point]
  if {![string is double $y0] || ![string is double $y1]} {
    return ""
  }
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# COMPARISON
# Each row is one arc kind over every bit of its ports: the worst difference and where.
set half_period [expr {[get_property [get_clocks clk] period] / 2}]
set rows {}
set failed 0

# A port that reaches no register, as an unused address bit, has neither a path nor an arc.
proc compare {kind ports arcs} {
  global tolerance_ps rows failed
  set worst ""
  set problems {}
  set compared 0
  set unused 0
  foreach port $ports {
    set name [get_full_name $port]
    foreach {related type table model_rf block} [{*}$arcs $port] {
      set tables [liberty_arc $name $related $type]
      if {![dict exists $tables $table]} {
        if {$block eq ""} {
          incr unused
        } else {
          lappend problems "$name: no $type $table arc from $related"
        }
        continue
      }
      set model [table_value [dict get $tables $table] [port_load_ff $port]]
      if {$model eq "" || $block eq ""} {
        lappend problems "$name $model_rf: no value (model '$model', block '$block')"
        continue
      }
      incr compared
      set difference [expr {$model - $block}]
      if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference $name $model_rf $model $block]
      }
    }
  }
  if {$worst eq ""} {
    set worst {"" - - "" ""}
  }
  lassign $worst difference name rf model block
  set result [expr {[llength $problems] == 0 && $difference ne "" && abs($difference) <= $tolerance_ps \
    ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr failed
  }
  if {$unused > 0} {
    set problems [linsert $problems 0 "$unused edges of unused ports, with no path and no arc"]
  }
  lappend rows [list $kind $compared $name $rf $model $block $difference $result $problems]
}

proc setup_arcs {port} {
  return [list clk setup_rising rise_constraint rise [setup_margin $port rise] \
    clk setup_rising fall_constraint fall [setup_margin $port fall]]
}

proc output_arcs {port} {
  return [list clk rising_edge cell_rise rise [output_arrival $port rise] \
    clk rising_edge cell_fall fall [output_arrival $port fall]]
}

proc clock_output_arcs {port} {
  set fall [output_arrival $port fall]
  if {$fall ne ""} {
    set fall [expr {$fall - $::half_period}]
  }
  return [list clk rising_edge cell_rise rise [output_arrival $port rise] \
    clk falling_edge cell_fall fall $fall]
}

# The view SDC has no I/O delays. The inputs start at the clk edge, and each AXI register
# still captures on its axi_clk edge.
set band_inputs [get_ports {band0_iq* band1_iq* band0_valid band1_valid}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid \
  s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay 0 -clock clk [concat $band_inputs $axi_inputs]
compare "band input setup" $band_inputs setup_arcs
compare "AXI input setup" $axi_inputs setup_arcs

# Outputs are compared at the loads of the common constraints, whose drivers stay out as in the
# view SDC. s_axi_aclk is then timed as the output that the model sees: a generated clock on
# the port would take no account of its load.
set common [open $::env(COMMON_SDC)]
foreach line [split [read $common] "\n"] {
  if {[regexp {^\s*set_load\s} $line]} {
    eval $line
  }
}
close $common
delete_generated_clock -all
compare "out_iq clock to output" [get_ports out_iq*] output_arcs
compare "s_axi_aclk latency" [get_ports s_axi_aclk] clock_output_arcs

# REPORT
set out [open $report w]
puts $out "Liberty $liberty against the block at [string toupper $corner_tag], tolerance $tolerance_ps ps"
puts $out [format "%-24s %5s %-18s %4s %9s %9s %8s  %s" arc edges "worst bit" edge model_ps block_ps \
  diff_ps result]
foreach row $rows {
  lassign $row kind compared name rf model block difference result problems
  set numbers [lmap value [list $model $block $difference] \
    {expr {$value eq "" ? "-" : [format %.2f $value]}}]
  puts $out [format "%-24s %5d %-18s %4s %9s %9s %8s  %s" $kind $compared $name $rf {*}$numbers $result]
  foreach problem [lrange $problems 0 9] {
    puts $out "    $problem"
  }
  if {[llength $problems] > 10} {
    puts $out "    and [expr {[llength $problems] - 10}] more"
  }
}
close $out

set copy [open $report]
puts [read $copy]
close $copy
if {$failed} {
  puts "Liberty arcs off the block's timing: $failed"
  exit 1
}
