source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/3_place.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc plain {name} {
  return [string map {\\ ""} $name]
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

# Combinational cells reached from (or reaching) a set of registers, up to
# the next register.
proc comb_cone {starts direction} {
  set cone {}
  set nets {}
  foreach inst $starts {
    if {$direction eq "forward"} {
      lappend nets [[$inst findITerm QN] getNet]
    } else {
      lappend nets {*}[data_inputs $inst]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      if {$direction eq "forward" && ![$iterm isInputSignal]} continue
      if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
      if {[dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      if {$direction eq "forward"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend nets {*}[data_inputs $inst]
      }
    }
  }
  return $cone
}

# REGISTERS OF THE FILE AND ITS READERS
# The readers are the registers that the storage reaches through logic
# alone. Lane operand registers keep their u_lane.c_op names. The client
# read registers may carry the name of the top-level net they drive
# (corr_rd_data, axi_rd_data), so they are sorted by client name.
set storage {}
set rf_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [plain [$inst getName]]
  if {[regexp {^u_eq\.u_rf\.} $name]} {
    lappend rf_flops $inst
    if {[regexp {^u_eq\.u_rf\.coef} $name]} {
      lappend storage $inst
    }
  }
}
if {[llength $storage] == 0} {
  error "Coefficient file storage registers not found"
}

set forward [comb_cone $storage forward]
set read_nets {}
foreach inst $storage {
  lappend read_nets [[$inst findITerm QN] getNet]
}
dict for {name inst} $forward {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend read_nets [$iterm getNet]
    }
  }
}
set readers {}
foreach net $read_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"
        && ![regexp {^u_eq\.u_rf\.} [plain [$inst getName]]]} {
      dict set readers [$inst getName] $inst
    }
  }
}

set lanes 0
dict for {name inst} $readers {
  if {[regexp {^u_eq\.g_lane\[([0-9]+)\]\.u_lane\.c_op\[} [plain $name] -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
set ports [expr {4 - $lanes}]
set client_port(correlator) 0
set client_port(save) [expr {$ports > 1 ? 1 : 0}]
set client_port(AXI) [expr {$ports - 1}]
set reader_flops {}
set unsorted {}
dict for {name inst} $readers {
  set name [plain $name]
  if {[regexp {^u_eq\.g_lane\[([0-9]+)\]\.u_lane\.c_op\[} $name -> lane]} {
    lappend read_port($lane) $inst
  } elseif {[regexp {port_data\[([0-9]+)\]} $name -> bit]} {
    lappend read_port([expr {$lanes + $bit / 40}]) $inst
  } elseif {[regexp {corr} $name]} {
    lappend read_port([expr {$lanes + $client_port(correlator)}]) $inst
  } elseif {[regexp {save} $name]} {
    lappend read_port([expr {$lanes + $client_port(save)}]) $inst
  } elseif {[regexp {axi} $name]} {
    lappend read_port([expr {$lanes + $client_port(AXI)}]) $inst
  } else {
    lappend unsorted $name
    continue
  }
  lappend reader_flops $inst
}
for {set port 0} {$port < $ports} {incr port} {
  set port_name($port) {}
}
foreach client {correlator save AXI} {
  lappend port_name($client_port($client)) $client
}

# AREA
# The file is its own registers, the logic that loads them and the lane
# read muxes between its registers and the lane operand registers.
set loading [comb_cone $rf_flops backward]
set forward [comb_cone $rf_flops forward]
set lane_side [comb_cone $reader_flops backward]
set rf_cells $loading
dict for {name inst} $forward {
  if {[dict exists $lane_side $name]} {
    dict set rf_cells $name $inst
  }
}
set flop_area 0.0
set logic_area 0.0
foreach inst $rf_flops {
  set master [$inst getMaster]
  set flop_area [expr {$flop_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
dict for {name inst} $rf_cells {
  set master [$inst getMaster]
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# SLACK BY READ PORT
set out [open $reports_dir/rf_report.rpt w]
puts $out "Coefficient file, $lanes lanes, [expr {4 - $lanes}] client ports"
puts $out ""
puts $out [format "%-22s %7s %9s" part cells area_um2]
puts $out [format "%-22s %7d %9.1f" registers [llength $rf_flops] $flop_area]
puts $out [format "%-22s %7d %9.1f" "write and read logic" [dict size $rf_cells] $logic_area]
puts $out [format "%-22s %7d %9.1f" total [expr {[llength $rf_flops] + [dict size $rf_cells]}] \
  [expr {$flop_area + $logic_area}]]
puts $out ""
puts $out [format "%-4s %-22s %5s %9s  %s" port reader ends slack_ps "worst path"]
if {[llength $unsorted] > 0} {
  puts $out "Readers of the storage not sorted to a port: [lrange $unsorted 0 9]"
}
for {set port 0} {$port < 4} {incr port} {
  if {![info exists read_port($port)]} {
    error "No registers found behind read port R$port"
  }
  set pins {}
  foreach inst $read_port($port) {
    lappend pins [get_pins "[$inst getName]/D"]
  }
  set path [find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 1]
  set reader [expr {$port < $lanes ? "lane $port operands" : "[join $port_name([expr {$port - $lanes}]) {, }] data"}]
  puts $out [format "R%-3d %-22s %5d %9.1f  %s -> %s" $port $reader [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# CONGESTION OVER THE FENCE
# Global routing runs on this session's copy only. The clock is not built
# yet, so its one large net is left out.
set fence [lindex [[lindex [$block getRegions] 0] getBoundaries] 0]
set fx0 [expr {[$fence xMin] / double($dbu)}]
set fy0 [expr {[$fence yMin] / double($dbu)}]
set fx1 [expr {[$fence xMax] / double($dbu)}]
set fy1 [expr {[$fence yMax] / double($dbu)}]
file delete -force $reports_dir/rf_congestion.rpt
global_route -allow_congestion -skip_large_fanout_nets 2000 -congestion_iterations 10 \
  -congestion_report_file $reports_dir/rf_congestion.rpt

# The heat map is filled by the first picture, so the second one shows it.
save_image -width 400 $reports_dir/rf_congestion.png
save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $reports_dir/rf_congestion.png
gui::dump_heatmap Routing $reports_dir/rf_congestion.csv

set tiles 0
set full 0
set peak 0.0
set sum 0.0
set heat [open $reports_dir/rf_congestion.csv]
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
  error "The congestion map has no gcell inside the fence"
}

# The router writes its congestion report only when overflow remains.
set overflow 0
set overflow_tiles 0
set routed_overflow 0
if {[file exists $reports_dir/rf_congestion.rpt]} {
  set report [open $reports_dir/rf_congestion.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {overflow:([0-9]+)} $line -> amount]} {
      set value $amount
    }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      incr routed_overflow $value
      if {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1} {
        incr overflow $value
        incr overflow_tiles
      }
    }
  }
  close $report
}

puts $out ""
puts $out [format "Global route over the fence (%.1f, %.1f) to (%.1f, %.1f) um" $fx0 $fy0 $fx1 $fy1]
puts $out ""
puts $out [format "%-34s %9s" figure value]
puts $out [format "%-34s %9d" "gcells in the fence" $tiles]
puts $out [format "%-34s %9.1f" "mean congestion (%)" [expr {$sum / $tiles}]]
puts $out [format "%-34s %9.1f" "peak congestion (%)" $peak]
puts $out [format "%-34s %9d" "gcells above 100%" $full]
puts $out [format "%-34s %9d" "overflow in the fence (tracks)" $overflow]
puts $out [format "%-34s %9d" "overflowed gcell edges in the fence" $overflow_tiles]
puts $out [format "%-34s %9d" "overflow in the whole core" $routed_overflow]
close $out
puts [read [open $reports_dir/rf_report.rpt]]
