source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] flavors.tcl]
read_other_flavors {{slow SS} {fast FF}}

set odb_file $results_dir/3_place.odb
if {[info exists ::env(FACTS_ODB)]} {
  set odb_file $::env(FACTS_ODB)
}
read_db $odb_file
read_constraints
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc box_list {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc name_list {names} {
  set items {}
  foreach name $names {
    lappend items [quoted $name]
  }
  return "\[[join $items {, }]\]"
}

set json {}
proc fact {key value} {
  lappend ::json "  [quoted $key]: $value"
}

# DIE AND CORE
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
fact die [box_list $die]
fact core [box_list $core]
fact site "\[[um [[$row getSite] getWidth]], [um [[$row getSite] getHeight]]\]"
fact manufacturing_grid [um [$tech getManufacturingGrid]]
foreach name {synth_cell_area synth_macro_area eq_cell_area} {
  set property [odb::dbDoubleProperty_find $block $name]
  fact $name [expr {$property eq "NULL" ? "null" : [$property getValue]}]
}

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
fact cell_area $cell_area
fact tap_area $tap_area
fact macro_area $macro_area
fact fill_area $fill_area

# TRACKS
set tracks {}
foreach layer {M4 M5 M6 M7} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  lappend tracks "[quoted $layer]: \[[um [lindex $lines 0]], [um [expr {[lindex $lines 1] - [lindex $lines 0]}]]\]"
}
fact tracks "{[join $tracks {, }]}"

# MACROS
set halo_boxes {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set halo_json null
    lappend halo_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set halo_json "\[[um [$halo xMin]], [um [$halo yMin]], [um [$halo xMax]], [um [$halo yMax]]\]"
    lappend halo_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  set pin_x0 {}
  set pin_x1 {}
  set off_track 0
  set rd_y 0.0
  set rd_count 0
  set m4 [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set m4_offset [lindex $m4 0]
  set m4_pitch [expr {[lindex $m4 1] - $m4_offset}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend pin_x0 [$pin xMin]
    lappend pin_x1 [$pin xMax]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_offset) % $m4_pitch != 0} {
      incr off_track
    }
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      set rd_y [expr {$rd_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr rd_count
    }
  }
  set pins "\[[um [tcl::mathfunc::min {*}$pin_x0]], [um [tcl::mathfunc::max {*}$pin_x1]]\]"
  lappend macros "    {\"name\": [quoted [$inst getName]], \"master\": [quoted [[$inst getMaster] getName]],\
\"orient\": [quoted [$inst getOrient]], \"status\": [quoted [$inst getPlacementStatus]],\
\"bbox\": [box_list $box], \"halo\": $halo_json, \"signal_pin_x\": $pins,\
\"rd_out_centre_y\": [um [expr {$rd_y / max($rd_count, 1)}]], \"pins_off_track\": $off_track}"
}
fact macros "\[\n[join $macros ",\n"]\n  \]"

set blockages {}
foreach blockage [$block getBlockages] {
  set owner [$blockage getInstance]
  lappend blockages "{\"bbox\": [box_list [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}],\
\"instance\": [expr {$owner eq "NULL" ? "null" : [quoted [$owner getName]]}]}"
}
fact blockages "\[[join $blockages {, }]\]"

# Cells in a halo, and cells away from any tap along either well
set cells_in_halos {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  if {[string match TAPCELL* [$master getName]]} {
    lappend taps([$box yMin]) [expr {([$box xMin] + [$box xMax]) / 2}]
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  foreach halo $halo_boxes {
    lassign $halo x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend cells_in_halos [$inst getName]
    }
  }
}
fact cells_in_halos [name_list [lrange $cells_in_halos 0 19]]
fact cells_in_halos_count [llength $cells_in_halos]

foreach y [array names taps] {
  set taps($y) [lsort -integer $taps($y)]
}
proc nearest_tap {y x} {
  global taps
  if {![info exists taps($y)]} {
    return 1e12
  }
  set list $taps($y)
  set index [lsearch -sorted -integer -bisect $list $x]
  set best 1e12
  foreach candidate [list $index [expr {$index + 1}]] {
    if {$candidate >= 0 && $candidate < [llength $list]} {
      set best [expr {min($best, abs([lindex $list $candidate] - $x))}]
    }
  }
  return $best
}
set row_height [[$row getSite] getHeight]
set worst_tap 0
set far_cells 0
set far_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set own [nearest_tap $y $x]
  set below [expr {min($own, [nearest_tap [expr {$y - $row_height}] $x])}]
  set above [expr {min($own, [nearest_tap [expr {$y + $row_height}] $x])}]
  set distance [expr {max($below, $above)}]
  set worst_tap [expr {max($worst_tap, $distance)}]
  if {$distance > 30 * $dbu} {
    incr far_cells
    lappend far_rows $y
  }
}
fact tap_worst_distance [um $worst_tap]
fact tap_far_cells $far_cells
fact tap_far_rows [llength [lsort -unique $far_rows]]
fact rows [llength [lsort -unique [lmap r [$block getRows] {[[$r getBBox] yMin]}]]]

# EQUALIZER FENCE
set regions {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [box_list $box]
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set members 0
  set outside 0
  set eq_in_group 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      if {[regexp {^u_eq[./]} [$inst getName]]} {
        incr eq_in_group
      }
      set box [$inst getBBox]
      set inside 0
      foreach area $region_boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] eq "NONE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach area $region_boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr intruders
      }
    }
  }
  set eq_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^u_eq[./]} [$inst getName]]} {
      incr eq_flops
    }
  }
  lappend regions "{\"name\": [quoted [$region getName]], \"type\": [quoted [$region getRegionType]],\
\"boxes\": \[[join $boxes {, }]\], \"members\": $members, \"members_outside\": $outside,\
\"u_eq_named_members\": $eq_in_group, \"u_eq_flops\": $eq_flops, \"other_cells_inside\": $intruders}"
}
fact regions "\[[join $regions {, }]\]"

# PORTS
set ports {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend ports "    {\"name\": [quoted [$bterm getName]], \"direction\": [quoted [$bterm getIoType]],\
\"use\": [quoted [$bterm getSigType]], \"layer\": [quoted [[$box getTechLayer] getName]], \"bbox\": [box_list $box]}"
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend ports "    {\"name\": [quoted [$bterm getName]], \"direction\": [quoted [$bterm getIoType]],\
\"use\": [quoted [$bterm getSigType]], \"layer\": null, \"bbox\": null}"
  }
}
fact ports "\[\n[join $ports ",\n"]\n  \]"

# ROUTING LAYERS
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
fact max_routing_layer [quoted [expr {$max_layer eq "NULL" ? "" : [$max_layer getName]}]]
fact min_routing_layer [quoted [expr {$min_layer eq "NULL" ? "" : [$min_layer getName]}]]
# Each path, junction and via of a routed net is read from its wire, and counted when it lies
# on a layer above the top routing layer or reaches one.
set high_wires 0
set decoder [odb::dbWireDecoder]
set layer_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer ""
    if {$op in $layer_ops} {
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {$layer ne "" && [$layer getRoutingLevel] > [$block getMaxRoutingLayer]} {
      incr high_wires
    }
  }
}
fact signal_wires_above_max_layer $high_wires

# SCAN
set axi_registers {}
foreach inst [all_registers -clock axi_clk -cells] {
  dict set axi_registers [get_full_name $inst] 1
}
# The scan enable reaches the flops through repair's buffer tree, so each
# SE pin is traced back through buffers and inverters to its port.
proc source_port {net} {
  global port_of
  if {$net eq "NULL"} {
    return {}
  }
  if {[info exists port_of($net)]} {
    return $port_of($net)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      set upstream [source_port [[$driver findITerm A] getNet]]
      if {[llength $upstream] == 2} {
        set found [list [lindex $upstream 0] [expr {[lindex $upstream 1] ^ ($kind eq "INV")}]]
      }
    }
  }
  set port_of($net) $found
  return $found
}

set flops {}
set non_scan {}
set bad_se {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![string match SDFH* [$master getName]]} {
    lappend non_scan [$inst getName]
    continue
  }
  lappend flops $inst
  if {[source_port [[$inst findITerm SE] getNet]] ne {scan_en 0}} {
    lappend bad_se [$inst getName]
  }
}
fact flops [llength $flops]
fact non_scan_flops [name_list [lrange $non_scan 0 19]]
fact non_scan_count [llength $non_scan]
fact se_not_on_scan_en [name_list [lrange $bad_se 0 19]]
fact se_not_on_scan_en_count [llength $bad_se]

set gates 0
set gates_off_scan_en {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set source [source_port [[$inst findITerm SE] getNet]]
  if {$source ne {scan_en 0}} {
    lappend gates_off_scan_en "[$inst getName]:[lindex $source 0]"
  }
}
fact clock_gates $gates
fact clock_gates_off_scan_en [name_list $gates_off_scan_en]

# A first synchronizer stage takes an asynchronous pin on D, straight or through the port
# buffer and hold buffers.
set first_stages {}
foreach port $async_ports {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
        lappend first_stages [string map {\\ ""} [$inst getName]]
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
fact sync_first_stages [name_list $first_stages]

# Chains are traced from each scan_in through SI and QN to scan_out,
# across any buffers or inverters that repair has put on the way.
proc scan_loads {net out_port} {
  set found {}
  set inversions 0
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {$out_port ne "NULL" && [$out_port getNet] eq $net} {
      lappend found [list port $out_port $inverted]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
          }
        }
      }
    }
  }
  return $found
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

set axi_names {}
foreach name [dict keys $axi_registers] {
  dict set axi_names [plain $name] 1
}
set chains {}
set chained 0
set domain_count(clk) 0
set domain_count(axi_clk) 0
foreach inst $flops {
  if {[dict exists $axi_names [plain [$inst getName]]]} {
    incr domain_count(axi_clk)
  } else {
    incr domain_count(clk)
  }
}
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_port [$block findBTerm scan_in\[$index\]]
  set out_port [$block findBTerm scan_out\[$index\]]
  set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
  set length 0
  set clk_count 0
  set axi_count 0
  set inversions 0
  set last ""
  set error ""
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      set error "chain does not reach scan_out\[$index\]"
      break
    }
    set loads [scan_loads $net $out_port]
    if {[llength $loads] != 1} {
      set error "[llength $loads] scan loads after net [plain [$net getName]]"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} break
    set flop $object
    if {[dict exists $seen [$flop getName]]} {
      set error "loop at [plain [$flop getName]]"
      break
    }
    dict set seen [$flop getName] 1
    incr length
    if {[dict exists $axi_names [plain [$flop getName]]]} {
      incr axi_count
    } else {
      incr clk_count
    }
    set last [plain [$flop getName]]
    set net [[$flop findITerm QN] getNet]
  }
  incr chained $length
  lappend chains "    {\"index\": $index, \"length\": $length, \"clk\": $clk_count, \"axi_clk\": $axi_count,\
\"inverters\": $inversions, \"last\": [quoted $last], \"error\": [quoted $error]}"
}
fact domain_flops "{\"clk\": $domain_count(clk), \"axi_clk\": $domain_count(axi_clk)}"
fact chains "\[\n[join $chains ",\n"]\n  \]"
fact chained_flops $chained

set facts_file $reports_dir/floorplan_facts.json
if {[info exists ::env(FACTS_FILE)]} {
  set facts_file $::env(FACTS_FILE)
}
set note "flow/scripts/floorplan_facts.tcl from [file tail $odb_file]"
if {[info exists ::env(FACTS_NOTE)]} {
  append note ", $::env(FACTS_NOTE)"
}
set out [open $facts_file w]
puts $out "\{\"generated_by\": [quoted $note],\n[join $json ",\n"]\n\}"
close $out
