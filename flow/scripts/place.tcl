source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/2_6_scan.odb
read_constraints
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# global_placement counts every hard blockage as fixed area inside the
# fence too, which then reads several times full (GPL-0301). The macro
# blockages are lifted for it and put back before legalization. The rows are
# already cut around the macros, so no cell can stay in a halo.
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getInstance]]
    odb::dbBlockage_destroy $blockage
  }
}

# Timing only steers the net weights here. Buffers kept from the placer's
# own repair land inside the fence with no group, which ended in GPL-0323
# divergence and DPL-0036, so repair waits until the cells are placed.
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

foreach entry $hard_blockages {
  odb::dbBlockage_create $block {*}$entry
}

# SCAN STITCHING
source [file join [file dirname [info script]] stitch.tcl]

# REPAIR AND LEGALIZE
# Repair leaves port nets alone and insert_buffer crashes on scan_en, so its
# first buffer is put in by hand at the pin. The functional constraints hold
# scan_en constant, and repair sees a constant net as clean, so the case
# analysis is lifted while repair builds its buffer tree.
set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_en_buffer]
set scan_fanout [odb::dbNet_create $block scan_en_fanout]
foreach iterm [$scan_net getITerms] {
  $iterm disconnect
  $iterm connect $scan_fanout
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm Y] connect $scan_fanout
set pin_box [[lindex [$scan_port getBPins] 0] getBBox]
$scan_buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
$scan_buffer setPlacementStatus PLACED

set_max_fanout 24 [current_design]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair buffers join no group. Those left inside the fence join u_eq, so
# that legalization does not have to carry them out of it.
set fence [lindex [[lindex [$block getRegions] 0] getBoundaries] 0]
set fence_group [lindex [[lindex [$block getRegions] 0] getGroups] 0]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] \
      && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
    $fence_group addInst $inst
    incr joined
  }
}
puts "Cells joining the u_eq fence after repair: $joined"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_path_groups $reports_dir/3_place_groups.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew capacitance fanout} \
  > $reports_dir/3_place_paths.rpt
report_design_area > $reports_dir/3_place_area.rpt
report_cell_usage -file $reports_dir/3_place_cells.rpt
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/3_place.png

write_db $results_dir/3_place.odb
