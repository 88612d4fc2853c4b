# PATCH, SECOND ROUTER PASS
# The first pass (patch_route.tcl) holds every other net as fixed special wires, and the
# router does not check corner spacing against those: the first release 1.1 sign-off found
# 28 corner-spacing markers between patch wires and their neighbours. This pass reads the
# patched database in the ECO session (eco_session.tcl), where every net is a regular net
# again, and lets the router repair what it finds near the patch. Only the patch nets keep
# guides, and the die and gcell grid are narrowed to a window around them, so that the
# router's workers cover the patch and not the whole block. Die, grid, guides, clock rules
# and untouched clock wires are put back before the database is written.
#
# Environment: PATCH_ROUTED (first pass database), PATCH_REPORT (its list, line "nets"),
# PATCH_OUT, PATCH_FIX_REPORT (router markers), PATCH_FIX_ALLOWANCE (nets outside the patch
# that this pass may change; default 40, stated in the README with its reason).
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(PATCH_ROUTED)
source [file join [file dirname [info script]] eco_session.tcl]
# pinned: the route repeats exactly at a fixed thread count
set_thread_count 8
set block [ord::get_db_block]
set fix_start [clock seconds]
set step_start [clock milliseconds]

proc step_done {name} {
  set now [clock milliseconds]
  puts [format "Step %-16s %7.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# PATCH NETS
set patch_nets {}
set list [open $::env(PATCH_REPORT)]
foreach line [split [read $list] "\n"] {
  if {[lindex $line 0] eq "nets"} {
    set patch_nets [lrange $line 1 end]
  }
}
close $list
if {[llength $patch_nets] == 0} {
  error "no patch nets in $::env(PATCH_REPORT)"
}
set patch_set [dict create]
set fix_nets {}
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch net $name is not in the database"
  }
  if {[llength [$net getGuides]] == 0} {
    error "patch net $name has no guides from the first pass"
  }
  dict set patch_set $name 1
  lappend fix_nets $net
}
if {[info exists ::env(PATCH_FIX_ALLOWANCE)]} {
  set allowance $::env(PATCH_FIX_ALLOWANCE)
} else {
  set allowance 40
}

# WIRES BEFORE
# A net's wire as its opcodes and data, which any rewrite changes.
proc wire_entries {wire} {
  set entries {}
  if {$wire ne "NULL"} {
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend entries [$wire getOpcode $index]:[$wire getData $index]
    }
  }
  return $entries
}

# shapes only: the rule and flag opcodes left out
proc wire_geometry {entries} {
  set kept {}
  foreach entry $entries {
    lassign [split $entry :] opcode data
    if {($opcode & 31) != 3} {
      lappend kept [expr {$opcode & 31}]:$data
    }
  }
  return $kept
}

set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set wires_before [$net getName] [wire_entries [$net getWire]]
}

# The router writes the clock nets back without the rule that eco_session.tcl took off
# them. Their wires are kept aside and put back where the route left their shapes alone.
set clock_wires {}
foreach pair $eco_ndr_rules {
  set net [$block findNet [lindex $pair 0]]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbWire_create $block]
  $copy append $wire
  lappend clock_wires $net $copy
}
step_done "wires before"

# WINDOW
# Only the patch nets keep guides, so that track assignment takes no other net; all guides
# are written out first and read back after the route. The router has no region option:
# its workers tile the gcell grid from the die's corner. The die and the grid are narrowed
# to the patch nets' guides and pins with 4 um around them, in whole workers of 7 gcells.
set guide_file [file rootname $::env(PATCH_FIX_REPORT)].guide
write_guides $guide_file
foreach net [$block getNets] {
  if {![dict exists $patch_set [$net getName]]} {
    $net clearGuides
  }
}
set gcell_grid [$block getGCellGrid]
lassign [$gcell_grid getGridPatternX 0] grid_x0 grid_columns gcell
lassign [$gcell_grid getGridPatternY 0] grid_y0 grid_rows
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]] x0 y0 x1 y1
foreach net $fix_nets {
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  lappend boxes [$net getTermBBox]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [$block micronsToDbu 4.0]
set tile [expr {7 * $gcell}]
set column0 [expr {max(0, ($x0 - $margin - $grid_x0) / $gcell)}]
set row0 [expr {max(0, ($y0 - $margin - $grid_y0) / $gcell)}]
set columns [expr {min($grid_columns - $column0, \
  (($x1 + $margin - $grid_x0 - $column0 * $gcell) / $tile + 1) * 7)}]
set rows [expr {min($grid_rows - $row0, \
  (($y1 + $margin - $grid_y0 - $row0 * $gcell) / $tile + 1) * 7)}]
set window_x0 [expr {$grid_x0 + $column0 * $gcell}]
set window_y0 [expr {$grid_y0 + $row0 * $gcell}]
set window_x1 [expr {$column0 + $columns == $grid_columns ? [lindex $die_box 2]
  : $window_x0 + $columns * $gcell}]
set window_y1 [expr {$row0 + $rows == $grid_rows ? [lindex $die_box 3]
  : $window_y0 + $rows * $gcell}]
set window [odb::Rect]
$window init $window_x0 $window_y0 $window_x1 $window_y1
puts [format "Window: (%.3f %.3f) (%.3f %.3f) um, %d x %d gcells" \
  [$block dbuToMicrons $window_x0] [$block dbuToMicrons $window_y0] \
  [$block dbuToMicrons $window_x1] [$block dbuToMicrons $window_y1] $columns $rows]

# PIN ACCESS
# The first pass cleared the access points of every cell and wrote back only those that it
# used, so the router runs its pin access pass over the cells in the window.
set route_args [list -output_drc $::env(PATCH_FIX_REPORT) -droute_end_iter 40 -verbose 1]
step_done "scope"

# DETAILED ROUTE
file delete -force $::env(PATCH_FIX_REPORT)
$block setDieArea $window
$gcell_grid resetGrid
$gcell_grid addGridPatternX $window_x0 $columns $gcell
$gcell_grid addGridPatternY $window_y0 $rows $gcell
set failed [catch {detailed_route {*}$route_args} message]

# die, grid, guides and rules back
$gcell_grid resetGrid
$gcell_grid addGridPatternX $grid_x0 $grid_columns $gcell
$gcell_grid addGridPatternY $grid_y0 $grid_rows $gcell
$block setDieArea $die
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $guide_file
foreach pair $eco_ndr_rules {
  lassign $pair name rule
  [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule $rule]
}
if {$failed} {
  error "second router pass failed: $message"
}

# clock wires back where their shapes are unchanged
set clock_nets_kept 0
foreach {net copy} $clock_wires {
  set before [wire_geometry [dict get $wires_before [$net getName]]]
  set wire [$net getWire]
  if {[wire_geometry [wire_entries $wire]] eq $before} {
    odb::dbWire_destroy $wire
    $copy attach $net
    incr clock_nets_kept
  } else {
    odb::dbWire_destroy $copy
  }
}
puts "Clock nets with their wires put back: $clock_nets_kept of [expr {[llength $clock_wires] / 2}]"
step_done "detailed route"

# MARKERS
# The router writes its report at the end of the route; a missing report fails.
if {![file readable $::env(PATCH_FIX_REPORT)]} {
  error "no marker report $::env(PATCH_FIX_REPORT)"
}
set report [open $::env(PATCH_FIX_REPORT)]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report

# CHANGED NETS
set patch_changed {}
set other_changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $wires_before $name]} {
    error "net $name appeared during the second pass"
  }
  if {[wire_entries [$net getWire]] eq [dict get $wires_before $name]} continue
  if {[dict exists $patch_set $name]} {
    lappend patch_changed $name
  } else {
    lappend other_changed $name
  }
}
set unrouted {}
foreach net $fix_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "Fix: [llength $patch_changed] patch nets and [llength $other_changed] other nets changed\
  (allowed $allowance: [join $other_changed { }]), [llength $unrouted] patch nets unrouted,\
  $markers markers, [expr {[clock seconds] - $fix_start}] s"
if {[llength $other_changed] > $allowance || [llength $unrouted] > 0 || $markers > 0} {
  error "second router pass: [llength $other_changed] other nets changed (allowed $allowance),\
    unrouted [lrange $unrouted 0 9], $markers markers"
}
set list [open $::env(PATCH_REPORT) a]
puts $list "fix_patch_nets [join $patch_changed { }]"
puts $list "fix_other_nets [join $other_changed { }]"
close $list
write_db $::env(PATCH_OUT)
