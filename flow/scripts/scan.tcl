source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/2_5_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# SCAN FLOPS
# SDFH has no pin set in common with DFFHQN, so each flop is rebuilt under
# its own name and group. SE goes to scan_en at once. SI takes the flop's
# own D until the chains are stitched after global placement, so the flop
# loads the same data in either mode meanwhile.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] \
      && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    puts "Flop without a scan twin: [$inst getName] ([$master getName])"
    incr remaining
  }
}
if {$remaining > 0} {
  error "$remaining flops were left without scan"
}

# CLOCK GATE TEST ENABLE
# Synthesis ties SE low on the gates it inserts. Gates whose SE is driven by
# logic (the AXI clock gate takes test_mode) are left alone.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  set tied 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 0
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set tied 0
      }
    }
  }
  if {$tied} {
    $se disconnect
    $se connect $scan_en
    incr gates
  }
}

global_connect
puts "Scan flops: $swapped, clock gates on scan_en: $gates"

write_db $results_dir/2_6_scan.odb
