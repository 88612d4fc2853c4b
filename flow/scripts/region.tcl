source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eq_cells.tcl]

read_db $results_dir/2_3_pins.odb
set block [ord::get_db_block]

# EQUALIZER FENCE
# The box was sized and placed with u_sets in the macro stage.
foreach name {eq_region_x0 eq_region_y0 eq_region_x1 eq_region_y1} {
  set $name [expr {round([[odb::dbDoubleProperty_find $block $name] getValue])}]
}
set region [odb::dbRegion_create $block u_eq]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $eq_region_x0 $eq_region_y0 $eq_region_x1 $eq_region_y1
set group [odb::dbGroup_create $region u_eq]
set members [equalizer_cells $block]
foreach inst $members {
  $group addInst $inst
}
puts "Fence u_eq holds [llength $members] cells"

write_db $results_dir/2_4_region.odb
