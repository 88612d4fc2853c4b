# CLOCK DOMAINS
# A flop belongs to the AXI domain when its clock passes through the AXI
# clock gate on the way back to clk. Synthesis gates and buffers are
# followed through their clock input.
set axi_gate {}
foreach inst [$block getInsts] {
  if {[regexp $axi_gate_pattern [$inst getName]]} {
    set axi_gate $inst
  }
}
if {$axi_gate eq ""} {
  error "AXI clock gate not found"
}

proc clock_domain {net} {
  global axi_gate clock_of
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set domain unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] eq "clk"} {
      set domain clk
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {$driver eq $axi_gate} {
      set domain axi_clk
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set domain [clock_domain [[$driver findITerm CLK] getNet]]
    } else {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set domain [clock_domain [$input getNet]]
        }
      }
    }
  }
  set clock_of($net) $domain
  return $domain
}

set flops(clk) {}
set flops(axi_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq "unknown"} {
    error "No clock found for [$inst getName]"
  }
  lappend flops($domain) $inst
}

# SYNCHRONIZER FIRST STAGES
# A first stage takes an asynchronous reset pin straight on D and feeds
# exactly one flop. No chain may end on one.
set first_stages {}
foreach port $async_ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "D"} continue
    set stage [$iterm getInst]
    set loads {}
    foreach load [[[$stage findITerm QN] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getName]
      }
    }
    if {[llength [lsort -unique $loads]] == 1} {
      lappend first_stages [$stage getName]
    }
  }
}
if {[llength $first_stages] < [llength $async_ports]} {
  error "Found [llength $first_stages] synchronizer first stages for [llength $async_ports] reset pins"
}

# CHAIN SPLIT
set total [expr {[llength $flops(clk)] + [llength $flops(axi_clk)]}]
set axi_chains [expr {max(1, round(double($scan_chains) * [llength $flops(axi_clk)] / $total))}]
set chain_count(axi_clk) $axi_chains
set chain_count(clk) [expr {$scan_chains - $axi_chains}]

# Each domain is cut into vertical strips of equal count. A chain runs north
# up the west half of its strip and back south down the east half, so it
# starts and ends near the south edge where its pins are.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
foreach domain {clk axi_clk} {
  set located {}
  foreach inst $flops($domain) {
    lappend located [concat [list $inst] [centre $inst]]
  }
  set located [lsort -integer -index 1 $located]
  set count [llength $located]
  set strips $chain_count($domain)
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $located $first $last]
    set half [expr {[llength $members] / 2}]
    set north [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }
    if {[lsearch -exact $first_stages [[lindex $order end] getName]] >= 0} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    set mean_x 0.0
    foreach entry $members {
      set mean_x [expr {$mean_x + [lindex $entry 1]}]
    }
    lappend chains [list [expr {$mean_x / [llength $members]}] $domain $order]
  }
}

# PIN PAIRS
# Chains are matched to the scan pin pairs from west to east.
set pairs {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set pin [$block findBTerm scan_in\[$index\]]
  set box [$pin getBBox]
  lappend pairs [list $index [$box xMin]]
}
set pairs [lsort -integer -index 1 $pairs]
set chains [lsort -real -index 0 $chains]

# STITCH
set chain_file [open $results_dir/scan_chains.txt w]
set chain_report [open $reports_dir/scan_chains.rpt w]
puts $chain_report [format "%-6s %-8s %7s" chain domain flops]
foreach chain $chains pair $pairs {
  lassign $chain mean_x domain order
  set index [lindex $pair 0]
  set in_port [$block findBTerm scan_in\[$index\]]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$index\]]
    $in_port connect $previous
  }
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_qn]
      [$flop findITerm QN] connect $previous
    }
    puts $chain_file "$index\t$domain\t$position\t[string map {\\ ""} [$flop getName]]"
    incr position
  }
  set out_port [$block findBTerm scan_out\[$index\]]
  $out_port disconnect
  $out_port connect $previous
  set chain_length($index) [llength $order]
  set chain_domain($index) $domain
}
foreach index [lsort -integer [array names chain_length]] {
  puts $chain_report [format "%-6d %-8s %7d" $index $chain_domain($index) $chain_length($index)]
}
close $chain_file
close $chain_report

# Tie cells that only held scan_out low now drive nothing.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
puts "Scan chains: $chain_count(clk) on clk ([llength $flops(clk)] flops), $chain_count(axi_clk) on axi_clk ([llength $flops(axi_clk)] flops)"
