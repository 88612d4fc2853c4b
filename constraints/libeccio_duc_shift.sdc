# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# AXI CLOCK
# test_mode holds the AXI clock gate open, so axi_clk on its output follows every clk pulse in shift.
set axi_gate [get_pins -hierarchical u_clkrst*/GCLK]
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk -divide_by 1 $axi_gate

# s_axi_aclk is axi_clk forwarded to the SoC's AXI bridge.
create_generated_clock -name s_axi_aclk -source $axi_gate -master_clock axi_clk -combinational [get_ports s_axi_aclk]

set_clock_uncertainty -setup 56 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Scan shift: scan_en selects the scan input of every flop, and test_mode holds the resets off.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/libeccio_duc_common.tcl
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# CORE PORTS
set core_inputs [get_ports {rst_n s_axi_aresetn band0_* band1_* fb_* scan_in* scan_en test_mode}]
set core_outputs [get_ports {out_* scan_out*}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI4-LITE
# The SoC's bridge runs on the forwarded s_axi_aclk, so the AXI budgets count from that clock's
# arrival at its own port, not from the AXI registers.
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid s_axi_aresetn_out}]
set_input_delay -clock s_axi_aclk -max 4000 $axi_inputs
set_input_delay -clock s_axi_aclk -min 0 $axi_inputs
set_output_delay -clock s_axi_aclk -max 4000 $axi_outputs
set_output_delay -clock s_axi_aclk -min 0 $axi_outputs
