source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/3_place.odb
set block [ord::get_db_block]
set failures 0
set report [open $reports_dir/place_ci.rpt w]

proc verdict {item problems} {
  global report failures
  if {[llength $problems] == 0} {
    puts $report "PASS $item"
  } else {
    incr failures
    puts $report "FAIL $item"
    foreach problem [lrange $problems 0 19] {
      puts $report "     $problem"
    }
    if {[llength $problems] > 20} {
      puts $report "     ... [expr {[llength $problems] - 20}] more"
    }
  }
}

# CONSTRAINTS
# Every warning while the SDC is read counts, because a name that matches
# nothing only warns (STA-0366 and the like) and drops its constraint.
utl::redirectStringBegin
set read_error [catch {read_constraints} message]
set sdc_log [utl::redirectStringEnd]
set problems {}
if {$read_error} {
  lappend problems "read_sdc stopped: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend problems $line
  }
}
verdict "constraints read without warnings" $problems

utl::redirectStringBegin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
set problems {}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems [string trim $line]
  }
}
verdict "check_setup clean (clocks, generated clocks, loops)" $problems

# The port of a forwarded clock (s_axi_aclk) is a clock source, not a data
# end, so check_setup's listing of it is not counted.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
set problems {}
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name] || $name in $clock_ports} continue
  lappend problems $name
}
verdict "no unconstrained endpoint" $problems

# PLACEMENT
set problems {}
if {[catch {check_placement -verbose} message]} {
  lappend problems $message
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend problems "unplaced [$inst getName]"
  }
}
verdict "check_placement legal, every cell placed" $problems

set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "[$inst getName] outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "[$inst getName] off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] not fixed ([$inst getPlacementStatus])"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $macros] != 5} {
  lappend problems "[llength $macros] macros, 5 expected"
}
verdict "macros fixed, inside the die, on grid, not overlapping" $problems

# SUPPLY
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "check_power_grid $net: $message"
  }
}
verdict "supply pins connected, grid passes check_power_grid" $problems

close $report
puts [read [open $reports_dir/place_ci.rpt]]
if {$failures > 0} {
  error "$failures gate checks failed, see $reports_dir/place_ci.rpt"
}
