# LIBRARIES
# Kit cells are read first, so that their units (ps, fF) are the session's.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# NETLIST AND CONSTRAINTS
read_verilog $::env(SYNTH_NETLIST)
link_design libeccio_duc
read_sdc $::env(FUNC_SDC)

# PATH GROUPS
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
group_path -name core_to_axi -from [get_clocks clk] -to [get_clocks axi_clk]
group_path -name axi_to_core -from [get_clocks axi_clk] -to [get_clocks clk]

# CONSTRAINT CHECKS
check_setup -verbose

# SETUP AT SS
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1
report_wns
report_tns

# GATED PORT REGISTERS
# A register in the cone of a data port must take the bare clock or the AXI clock, never an
# inserted clock gate.
set data_inputs [get_ports {band0_* band1_* fb_* s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set data_outputs [get_ports {out_* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid s_axi_aresetn_out}]
set port_registers [concat \
  [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to $data_outputs -startpoints_only -only_cells]]

set registers [dict create]
foreach register $port_registers {
  dict set registers [get_full_name $register] $register
}

set register_count 0
set gated {}
dict for {name register} $registers {
  if {![string match DFF* [get_property $register ref_name]]} {
    continue
  }
  incr register_count
  set clock_net [get_nets -of_objects [get_pins -of_objects $register -filter "name == CLK"]]
  foreach driver [get_pins -of_objects $clock_net -filter "direction == output"] {
    set gate [get_cells -of_objects $driver]
    if {[string match clock_gate_* [get_full_name $gate]]} {
      lappend gated "$name ([get_full_name $gate])"
    }
  }
}
puts "Port registers: $register_count, gated: [llength $gated]"
if {$register_count == 0 || [llength $gated] > 0} {
  error "port registers behind an inserted clock gate or none found: [join $gated {, }]"
}
