source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/3_place.odb
read_constraints
set block [ord::get_db_block]

# SETUP REPAIR
# Sizing and buffering in LVT only. SLVT stays out until its share can be
# counted against the cap in the same stage.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 8 -skip_pin_swap

# Repair buffers join no group, as in placement.
set fence [lindex [[lindex [$block getRegions] 0] getBoundaries] 0]
set fence_group [lindex [[lindex [$block getRegions] 0] getGroups] 0]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] \
      && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
    $fence_group addInst $inst
  }
}

detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_path_groups $reports_dir/3_repair_groups.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew capacitance fanout} \
  > $reports_dir/3_repair_paths.rpt
report_design_area > $reports_dir/3_repair_area.rpt
report_cell_usage -file $reports_dir/3_repair_cells.rpt
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/3_repair.png

write_db $results_dir/3_repair.odb
