source [file join [file dirname [info script]] final_checks.tcl]

read_db $::env(PNR_DIR)/5_3_eco.odb
set block [ord::get_db_block]

# UNFILLED ROWS
if {![catch {check_rows_filled $block} message]} {
  error "check_rows_filled passed a database without filler cells"
}
puts "check_rows_filled: $message"

# UNCONNECTED FILLER
set master [[ord::get_db] findMaster FILLER_ASAP7_75t_L]
set row [lindex [$block getRows] 0]
set filler [odb::dbInst_create $block $master test_filler]
$filler setLocation [[$row getBBox] xMin] [[$row getBBox] yMin]
$filler setPlacementStatus PLACED
if {![catch {check_supply_pins $block} message]} {
  error "check_supply_pins passed a filler without supply"
}
puts "check_supply_pins: $message"
