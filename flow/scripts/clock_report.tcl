source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] flavors.tcl]
read_other_flavors [list [list "" $corner_tag]]

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Routed databases are extracted. Earlier ones take the placement estimate with the clock
# wires on M5, as the tree was built.
if {$::env(CLOCK_PARASITICS) eq "extracted"} {
  # The extractor does not annotate the timer by itself, so its SPEF is read back.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# LIMITS
set insertion_limit {clk 350 axi_clk 420}
set skew_limit 80

# MEASUREMENT
# Latency of each register's active edge, midway between early and late, in seconds. Clock
# gates and the fakerams are no sinks and are left out. Each corner is measured in a session of
# its own, since with both loaded axi_clk takes the slow latency up to its gate at the fast one.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

set out [open $::env(CLOCK_REPORT) w]
set failed 0
puts $out [format "%-8s %-6s %9s %9s %9s %6s %7s %s" domain corner registers insertion_ps \
  skew_ps limit result item]
dict for {clock limit} $insertion_limit {
  set found [sta::find_clock $clock]
  set propagated [expr {$found ne "NULL" && [$found is_propagated]}]
  set times {}
  if {$propagated && [dict exists $latencies $clock]} {
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict size $corners] != 1} {
        error "expected one corner at [get_full_name $pin], found [dict keys $corners]"
      }
      lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  if {![llength $times]} {
    puts $out [format "%-8s %-6s %9s %9s %9s %6s %7s %s" $clock $corner_tag 0 - - - FAIL \
      "no propagated latency at the registers"]
    incr failed
    continue
  }
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
  foreach item {insertion skew} value [list $latest $skew] bound [list $limit $skew_limit] {
    set result [expr {$value <= $bound ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failed
    }
    puts $out [format "%-8s %-6s %9d %9.1f %9.1f %6d %7s %s" $clock $corner_tag [llength $times] \
      $latest $skew $bound $result $item]
  }
}
close $out

set report [open $::env(CLOCK_REPORT)]
puts [read $report]
close $report
if {$failed} {
  puts "Clock targets missed: $failed"
  exit 1
}
