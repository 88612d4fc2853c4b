source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] flavors.tcl]

# CLOCK BALANCE AFTER ROUTING
# The tree is built and balanced on the placement estimate, with every clock wire taken as M5.
# On the routed database the extraction moved the registers' arrivals by -43 to +2 ps at SS
# (median -30), unevenly: a gated branch whose feeding wire was routed long came last, and the
# correlator's branch first, which took clk from 366.4 ps and 73.5 ps of skew at the tree stage
# to 357.7 ps and 99.9 ps after routing (r10). This stage moves clock cells between threshold
# flavours of the same footprint (LVT to SLVT to bring a late branch forward, LVT to RVT to hold
# an early one back), so that no wire moves and the extraction stays valid. It runs at SS,
# where the targets were missed, on the ECO stage's own extraction; the clock report then
# judges both corners on a fresh extraction, and sign-off judges setup and hold.
read_other_flavors [list [list "" $corner_tag]]
read_db $results_dir/5_3_eco.odb
foreach lef $other_flavor_lefs {
  read_lef $lef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results_dir/5_3_eco.spef
set block [ord::get_db_block]

# TARGETS
# The specification's 350 ps and 80 ps for clk, less 5 ps each, so that the fresh extraction
# of the clock report has room.
set insertion_target 345.0
set skew_target 75.0
set max_swaps 40

# Latency of each clk register at its active edge, in ps, keyed by the register's clock pin
# (odb iterm).
proc sink_times {} {
  set found {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk]} {
    error "no propagated latency for clk"
  }
  dict for {pin corners} [dict get $latencies clk] {
    dict set found [sta::sta_to_db_pin $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  return $found
}

proc spread {times} {
  set values [dict values $times]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  return [list $latest [expr {$latest - $earliest}]]
}

proc slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Clock cells from a register up to the root, nearest first: buffers, inverters and clock gates.
proc path_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend cells $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      lappend cells $inst
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $cells
}

# Candidates in the order tried: the register's clock gate first, which moves its whole branch
# alike, then the gate's buffers from the gate down, then the cells above the gate, nearest
# first. Without a gate, the cells from the register up.
proc candidates {iterm} {
  set cells [path_cells $iterm]
  set gate -1
  for {set i 0} {$i < [llength $cells]} {incr i} {
    if {[string match ICG* [[[lindex $cells $i] getMaster] getName]]} {
      set gate $i
      break
    }
  }
  if {$gate < 0} {
    return $cells
  }
  return [concat [list [lindex $cells $gate]] [lreverse [lrange $cells 0 [expr {$gate - 1}]]] \
    [lrange $cells [expr {$gate + 1}] end]]
}

proc flavor_of {master flavor} {
  regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$flavor" swapped
  return $swapped
}

set times [sink_times]
lassign [spread $times] start_insertion start_skew
lassign [slacks] start_setup start_hold
set report [open $reports_dir/5_4_balance.rpt w]
puts $report [format "before: clk insertion %.1f ps, skew %.1f ps; setup %.1f ps, hold %.1f ps (SS)" \
  $start_insertion $start_skew $start_setup $start_hold]

# GREEDY SWAPS
# While clk is later than its target, the latest register's path gets an SLVT cell; while the
# skew is over its target, the earliest register's path gets an RVT cell, unless that makes
# another register late. A swap that takes setup or hold at SS below zero (or below where it
# started, if lower) is undone, and no cell is tried twice.
set setup_floor [expr {min(0.0, $start_setup)}]
set hold_floor [expr {min(0.0, $start_hold)}]
set tried {}
set swaps 0
while {$swaps < $max_swaps} {
  lassign [spread $times] insertion skew
  set late [expr {$insertion > $insertion_target}]
  if {!$late && $skew <= $skew_target} break
  set sink ""
  set sink_time 0
  dict for {iterm time} $times {
    if {$sink eq "" || ($late ? $time > $sink_time : $time < $sink_time)} {
      set sink $iterm
      set sink_time $time
    }
  }
  set flavor [expr {$late ? "SL" : "R"}]
  set swapped 0
  foreach inst [candidates $sink] {
    set old [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $old] || [dict exists $tried [$inst getName]]} continue
    dict set tried [$inst getName] 1
    set new [flavor_of $old $flavor]
    replace_cell [$inst getName] $new
    set new_times [sink_times]
    lassign [spread $new_times] new_insertion new_skew
    lassign [slacks] setup hold
    set worse [expr {$late ? $new_insertion >= $insertion : \
      ($new_insertion > $insertion_target || $new_skew >= $skew)}]
    if {$worse || $setup < $setup_floor || $hold < $hold_floor} {
      replace_cell [$inst getName] $old
      puts $report [format "undone: %s %s to %s (insertion %.1f, skew %.1f, setup %.1f, hold %.1f)" \
        [$inst getName] $old $new $new_insertion $new_skew $setup $hold]
      continue
    }
    set times $new_times
    incr swaps
    puts $report [format "swap %2d: %s %s to %s for %s at %.1f ps; now insertion %.1f, skew %.1f" \
      $swaps [$inst getName] $old $new [[$sink getInst] getName] $sink_time $new_insertion $new_skew]
    set swapped 1
    break
  }
  if {!$swapped} {
    puts $report "no cell left to swap for [[$sink getInst] getName] at [format %.1f $sink_time] ps"
    break
  }
}

lassign [spread $times] insertion skew
lassign [slacks] setup hold
puts $report [format "after: clk insertion %.1f ps, skew %.1f ps; setup %.1f ps, hold %.1f ps (SS); %d swaps" \
  $insertion $skew $setup $hold $swaps]
close $report
set report [open $reports_dir/5_4_balance.rpt]
puts [read $report]
close $report

write_db $results_dir/5_4_balance.odb
