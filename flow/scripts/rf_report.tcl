# The report is timed at SS alone, as sign-off times each corner in a session of its own.
set ::env(CORNER) slow
source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] flavors.tcl]
read_other_flavors [list [list "" $corner_tag]]

# INPUTS
# Without RF_ODB the report reads the placed database with the placement estimate. The final
# report gives the routed database, its SS parasitics and the router's marker file.
set odb [expr {[info exists ::env(RF_ODB)] ? $::env(RF_ODB) : "$results_dir/3_place.odb"}]
set report [expr {[info exists ::env(RF_REPORT)] ? $::env(RF_REPORT) : "$reports_dir/rf_report.rpt"}]
set routed [info exists ::env(RF_SPEF)]
set side [file rootname $report]

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$routed} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $::env(RF_SPEF)
  set parasitics "$::env(RF_SPEF), SS"
} else {
  read_constraints
  estimate_parasitics -placement
  set parasitics "placement estimate, SS"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc area_um2 {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / ($::dbu * $::dbu)}]
}

proc data_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Combinational cells reached from (or reaching) a set of registers, up to the next register.
proc comb_cone {starts direction} {
  set cone {}
  set nets {}
  foreach inst $starts {
    if {$direction eq "forward"} {
      lappend nets {*}[outputs $inst]
    } else {
      lappend nets {*}[data_inputs $inst]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      if {$direction eq "forward" && ![$iterm isInputSignal]} continue
      if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
      if {[dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      if {$direction eq "forward"} {
        lappend nets {*}[outputs $inst]
      } else {
        lappend nets {*}[data_inputs $inst]
      }
    }
  }
  return $cone
}

# Registers whose data input the given registers reach through logic alone.
proc registers_after {starts} {
  set nets {}
  foreach inst $starts {
    lappend nets {*}[outputs $inst]
  }
  dict for {name inst} [comb_cone $starts forward] {
    lappend nets {*}[outputs $inst]
  }
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return $found
}

# Registers that reach the data inputs of the given registers through logic alone.
proc registers_before {ends} {
  set nets {}
  foreach inst $ends {
    lappend nets {*}[data_inputs $inst]
  }
  dict for {name inst} [comb_cone $ends backward] {
    lappend nets {*}[data_inputs $inst]
  }
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [$iterm isOutputSignal]} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return $found
}

proc pins_of {insts pin} {
  set pins {}
  foreach inst $insts {
    lappend pins [get_pins "[$inst getName]/$pin"]
  }
  return $pins
}

# Clock gate of a register, through the buffers of its clock net.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
    set inputs [data_inputs $cell]
    if {[llength $inputs] != 1} break
    set net [lindex $inputs 0]
  }
  return ""
}

proc clock_gates {insts} {
  set gates {}
  foreach inst $insts {
    set gate [clock_gate $inst]
    if {$gate ne "" && $gate ni $gates} {
      lappend gates $gate
    }
  }
  return $gates
}

# Worst setup path between two pin sets: slack in ps, start and end.
proc worst_path {from to} {
  set path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $path] != 1} {
    return [list none - -]
  }
  return [list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# REGISTERS
# Synthesis keeps the hierarchical names of registers only. The client data registers of the
# file take the name of the top-level net they drive (corr_rd_data and so on), so they are found
# as the registers that the storage reaches and that are not lane operands.
set storage {}
set file_named {}
set history {}
set tap {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [plain [$inst getName]]
  if {[regexp {^u_eq\.u_rf\.} $name]} {
    lappend file_named $inst
    if {[regexp {^u_eq\.u_rf\.coef\[} $name]} {
      lappend storage $inst
    } elseif {[regexp {^u_eq\.u_rf\.g_port\[([0-9]+)\]\.entry\[} $name -> port]} {
      lappend entry($port) $inst
    }
  } elseif {[regexp {^u_eq\.u_hist\.} $name]} {
    lappend history $inst
  } elseif {[regexp {^u_eq\.tap\[[0-9]+\]_reg$} $name]} {
    lappend tap $inst
  } elseif {[regexp {^u_eq\.g_lane\[([0-9]+)\]\.u_lane\.} $name -> lane]} {
    lappend lane_regs($lane) $inst
  }
}
foreach {what list} [list storage $storage history $history "lane registers" [array names lane_regs] \
    "client port entries" [array names entry] "tap registers" $tap] {
  if {[llength $list] == 0} {
    error "no $what found in $odb"
  }
}

set lanes [lsort -integer [array names lane_regs]]
set client_ports [lsort -integer [array names entry]]
set lane_readers {}
set client_data {}
dict for {name inst} [registers_after $storage] {
  set name [plain $name]
  if {[regexp {^u_eq\.g_lane\[([0-9]+)\]\.u_lane\.c_op\[} $name -> lane]} {
    lappend lane_op($lane) $inst
    lappend lane_readers $inst
  } elseif {![regexp {^u_eq\.u_rf\.} $name]} {
    lappend client_data $inst
  }
}

# READ PORTS
# The lanes take R0 up, and the client ports follow in the file's order. A client port is
# read from its entry register through the word mux into its data registers.
set read_ports {}
foreach lane $lanes {
  if {![info exists lane_op($lane)]} continue
  lappend read_ports [list lane $lane $tap $lane_op($lane) "lane $lane c_op"]
}
foreach port $client_ports {
  set data {}
  set stems {}
  dict for {name inst} [registers_after $entry($port)] {
    if {[regexp {^u_eq\.u_rf\.} [plain $name]]} continue
    lappend data $inst
    set stem [regsub {\[[0-9]+\]_reg$} [plain [$inst getName]] {}]
    if {$stem ni $stems} {
      lappend stems $stem
    }
  }
  if {[llength $data] == 0} continue
  lappend read_ports [list client $port $entry($port) $data [join $stems {, }]]
}

# WRITE PORTS
# The storage is loaded through clock gates, so a write ends at the storage data pins or at the
# enables of their gates. W0 is the correlator's write-back. W1 belongs to the control unit,
# whose mux also carries the restores of u_setstore (the restore_wr registers, named after
# their top-level nets).
set write_ports {W0 {^u_corr\.} W1 {^(u_ctrl\.|u_setstore\.|restore_wr_)}}
set write_units {W0 u_corr W1 "u_ctrl, u_setstore"}
set storage_gates [clock_gates $storage]
set write_ends [concat [pins_of $storage D] [pins_of $storage_gates ENA]]
dict for {name inst} [registers_before [concat $storage $storage_gates]] {
  dict for {port pattern} $write_ports {
    if {[regexp $pattern [plain $name]]} {
      lappend writer($port) $inst
    }
  }
}

# AREA
# Each unit owns its registers, their clock gates and the logic that loads them. The read muxes
# of the file and of the history, which feed the lane operand registers, belong to the file and
# to the history.
set file_regs [concat $file_named $client_data]
set file_cells [comb_cone $file_regs backward]
set lane_side [comb_cone $lane_readers backward]
dict for {name inst} [comb_cone $storage forward] {
  if {[dict exists $lane_side $name]} {
    dict set file_cells $name $inst
  }
}

set history_cells {}
set x_ops {}
foreach lane $lanes {
  foreach inst $lane_regs($lane) {
    if {[regexp {\.x_op\[} [plain [$inst getName]]]} {
      lappend x_ops $inst
    }
  }
}
set x_side [comb_cone $x_ops backward]
dict for {name inst} [comb_cone $history backward] {
  if {![dict exists $file_cells $name]} {
    dict set history_cells $name $inst
  }
}
dict for {name inst} [comb_cone $history forward] {
  if {[dict exists $x_side $name] && ![dict exists $file_cells $name]} {
    dict set history_cells $name $inst
  }
}

set area_rows {}
lappend area_rows [list "coefficient file" $file_regs \
  [concat [dict values $file_cells] [clock_gates $file_regs]]]
lappend area_rows [list history $history [concat [dict values $history_cells] [clock_gates $history]]]
foreach lane $lanes {
  set cells [clock_gates $lane_regs($lane)]
  dict for {name inst} [comb_cone $lane_regs($lane) backward] {
    if {![dict exists $file_cells $name] && ![dict exists $history_cells $name]} {
      lappend cells $inst
    }
  }
  lappend area_rows [list "lane $lane" $lane_regs($lane) $cells]
}

# REPORT
set out [open $report w]
puts $out "Coefficient file report"
puts $out "database    $odb"
puts $out "parasitics  $parasitics, derates of the SDC"

puts $out "\nPORTS"
puts $out [format "%-5s %-6s %-28s %9s" port kind "registers in the netlist" count]
set index 0
foreach read $read_ports {
  lassign $read kind number from to label
  set what [expr {$kind eq "lane" ? "lane $number c_op" : "g_port\[$number\], $label"}]
  puts $out [format "%-5s %-6s %-28s %9d" R$index read $what [llength $to]]
  incr index
}
set write_count 0
dict for {port units} $write_units {
  if {![info exists writer($port)]} continue
  puts $out [format "%-5s %-6s %-28s %9d" $port write $units [llength $writer($port)]]
  incr write_count
}
puts $out "read ports $index, write ports $write_count"

puts $out "\nAREA"
puts $out [format "%-18s %9s %9s %9s %9s" unit registers logic cells area_um2]
foreach row $area_rows {
  lassign $row unit regs cells
  puts $out [format "%-18s %9d %9d %9d %9.1f" $unit [llength $regs] [llength $cells] \
    [expr {[llength $regs] + [llength $cells]}] [expr {[area_um2 $regs] + [area_um2 $cells]}]]
}

puts $out "\nREAD SLACK"
puts $out [format "%-5s %-24s %5s %9s  %s" port "address to data" ends slack_ps "worst path"]
set index 0
foreach read $read_ports {
  lassign $read kind number from to label
  set what [expr {$kind eq "lane" ? "tap to $label" : "entry to $label"}]
  lassign [worst_path [pins_of $from CLK] [pins_of $to D]] slack start end
  puts $out [format "%-5s %-24s %5d %9s  %s -> %s" R$index $what [llength $to] $slack $start $end]
  incr index
}

puts $out "\nWRITE SLACK"
puts $out "storage data pins and the enables of their [llength $storage_gates] clock gates"
puts $out [format "%-5s %-24s %5s %9s  %s" port "requester to storage" starts slack_ps "worst path"]
dict for {port units} $write_units {
  if {![info exists writer($port)]} continue
  lassign [worst_path [pins_of $writer($port) CLK] $write_ends] slack start end
  puts $out [format "%-5s %-24s %5d %9s  %s -> %s" $port $units [llength $writer($port)] \
    $slack $start $end]
}

# CONGESTION OVER THE FENCE
# Global route skips every net that has wires, so on a routed database the detailed wires are
# set aside in this session, which writes no database. The layer adjustments are those of the
# global route stage.
set fence [lindex [[lindex [$block getRegions] 0] getBoundaries] 0]
set fx0 [expr {[$fence xMin] / double($dbu)}]
set fy0 [expr {[$fence yMin] / double($dbu)}]
set fx1 [expr {[$fence xMax] / double($dbu)}]
set fy1 [expr {[$fence yMax] / double($dbu)}]

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
file delete -force ${side}_congestion.rpt
global_route -allow_congestion -skip_large_fanout_nets 2000 -congestion_iterations 30 \
  -congestion_report_file ${side}_congestion.rpt

# The heat map is filled by the first picture, so the second one shows it.
save_image -width 400 ${side}_congestion.png
save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  ${side}_congestion.png
gui::dump_heatmap Routing ${side}_congestion.csv

set tiles 0
set full 0
set peak 0.0
set sum 0.0
set heat [open ${side}_congestion.csv]
gets $heat
while {[gets $heat line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  if {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1} {
    incr tiles
    set sum [expr {$sum + $value}]
    set peak [expr {max($peak, $value)}]
    if {$value > 100.0} {
      incr full
    }
  }
}
close $heat
if {$tiles == 0} {
  error "the congestion map has no gcell inside the fence"
}

# The router writes its congestion report only when overflow remains.
set overflow 0
set overflow_edges 0
set core_overflow 0
if {[file exists ${side}_congestion.rpt]} {
  set congestion [open ${side}_congestion.rpt]
  while {[gets $congestion line] >= 0} {
    if {[regexp {overflow:([0-9]+)} $line -> amount]} {
      set value $amount
    }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      incr core_overflow $value
      if {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1} {
        incr overflow $value
        incr overflow_edges
      }
    }
  }
  close $congestion
}

puts $out "\nGLOBAL ROUTE OVER THE FENCE"
puts $out [format "fence (%.2f, %.2f) to (%.2f, %.2f) um" $fx0 $fy0 $fx1 $fy1]
puts $out [format "%-36s %9s" figure value]
puts $out [format "%-36s %9d" "gcells in the fence" $tiles]
puts $out [format "%-36s %9.1f" "mean congestion (%)" [expr {$sum / $tiles}]]
puts $out [format "%-36s %9.1f" "peak congestion (%)" $peak]
puts $out [format "%-36s %9d" "gcells above 100%" $full]
puts $out [format "%-36s %9d" "overflow in the fence (tracks)" $overflow]
puts $out [format "%-36s %9d" "overflowed gcell edges in the fence" $overflow_edges]
puts $out [format "%-36s %9d" "overflow in the core (tracks)" $core_overflow]

# ROUTER MARKERS OVER THE FENCE
# The density counts each marker by the centre of its box. A missing marker file is written
# into the report, whose check then fails, so that the other sections can still be read.
if {$routed} {
  set markers [expr {[info exists ::env(RF_MARKERS)] ? $::env(RF_MARKERS) : \
    "$reports_dir/5_2_route_drc.rpt-1.rpt"}]
  puts $out "\nROUTER MARKERS OVER THE FENCE"
  puts $out "marker file $markers"
  if {[file exists $markers]} {
    set inside 0
    set total 0
    set marker_file [open $markers]
    while {[gets $marker_file line] >= 0} {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        incr total
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$x >= $fx0 && $x <= $fx1 && $y >= $fy0 && $y <= $fy1} {
          incr inside
        }
      }
    }
    close $marker_file
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set fence_area [expr {($fx1 - $fx0) * ($fy1 - $fy0)}]
    set pass [expr {[regexp -- {-([0-9]+)\.rpt$} $markers -> number] ? $number : "unknown"}]

    puts $out [format "%-36s %9s" figure value]
    puts $out [format "%-36s %9s" "router iteration" $pass]
    puts $out [format "%-36s %9d" "markers in the fence" $inside]
    puts $out [format "%-36s %9d" "markers outside the fence" [expr {$total - $inside}]]
    puts $out [format "%-36s %9.2f" "markers per 100 um2 in the fence" \
      [expr {100.0 * $inside / $fence_area}]]
    puts $out [format "%-36s %9.2f" "markers per 100 um2 outside" \
      [expr {100.0 * ($total - $inside) / ($core_area - $fence_area)}]]
  } else {
    puts $out "not found"
  }
}
close $out

set copy [open $report]
puts [read $copy]
close $copy
