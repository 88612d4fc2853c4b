source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

read_db $results_dir/3_repair.odb
read_constraints
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, where it
# is nearer 19, so the estimate follows M5.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] fence.tcl]

# MACRO CLOCK PINS
# The tree builder puts the fakerams on a macro tree of their own, clocked well before the
# registers, which costs hold buffers at every read port. Their pins are taken off the clock
# before the tree and hung on the nearest register leaf after it.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# ROOT BUFFER
# The clk port's driving cell (BUFx4) took 74 ps into the 30 fF of wire to a root buffer that
# the tree builder put at the sinks' centre. A BUFx16f at the pin drives that wire instead, and
# the tree is built below it.
proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clk_net [$block findNet clk]
set clk_root [odb::dbNet_create $block clk_root]
$clk_root setSigType CLOCK
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  $iterm connect $clk_root
}
set root_buf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clk_root_buf]
[$root_buf findITerm A] connect $clk_net
[$root_buf findITerm Y] connect $clk_root
lassign [pin_center [$block findBTerm clk]] pin_x pin_y
set core [$block getCoreArea]
$root_buf setLocation [expr {max($pin_x, [$core xMin]) + 1000}] \
  [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2000)}]
$root_buf setPlacementStatus PLACED

# AXI GATE AND FORWARDED CLOCK
# The tree builder balanced axi_clk against clk by 20 delay buffers (330 ps) ahead of the AXI
# gate, and on one placement stopped in that step on the AXI registers (CTS-0179, then an
# assertion). The gate's clock pin leaves the clk tree while it is built, as do the fakerams', and
# is hung on it afterwards. The tree builder takes the s_axi_aclk port for a macro, so the port
# leaves the gate's net too, and is driven after the tree by a buffer from the AXI leaf nearest
# to it.
set gate_inst ""
foreach inst [$block getInsts] {
  if {[regexp $axi_gate_pattern [$inst getName]]} {
    set gate_inst $inst
  }
}
if {$gate_inst eq ""} {
  error "AXI clock gate not found"
}
set gate_pin [$gate_inst findITerm CLK]
$gate_pin disconnect
set axi_port [$block findBTerm s_axi_aclk]
set axi_net [$axi_port getNet]
$axi_port disconnect

# CLOCK TREE
# Two clocks on the AXI gate's net stop the tree builder (CTS-0114), so s_axi_aclk is dropped
# here and comes back with the SDC after the tree.
delete_generated_clock [get_clocks s_axi_aclk]
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
report_cts -out_file $reports_dir/4_cts_tree.rpt

write_db $results_dir/4_1_tree.odb
