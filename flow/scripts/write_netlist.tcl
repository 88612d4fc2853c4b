set db_file $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)

read_db $db_file
set block [ord::get_db_block]

# PORT NAMES
# A net that carries a port's name without being on that port is written as the port bit
# itself, so write_verilog would short it to the port. Such nets are renamed for this netlist
# only and the database file is left unchanged.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $net rename "${name}_detached"
  puts "Warning: net $name is not on port $name (pins: $drivers), written as ${name}_detached"
  incr renamed
}

# Taps and fillers carry supply pins only.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "Netlist of $db_file written to $netlist, $renamed nets renamed"
