# CORE CLOCK
create_clock -name clk -period 941.176 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI CLOCK
# axi_clk is defined on the output of the AXI clock gate, which passes every second clk pulse.
set axi_gate [get_pins -hierarchical u_clkrst*/GCLK]
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} $axi_gate

# s_axi_aclk is axi_clk forwarded to the SoC's AXI bridge.
create_generated_clock -name s_axi_aclk -source $axi_gate -master_clock axi_clk -combinational [get_ports s_axi_aclk]

set_clock_uncertainty -setup 56 [get_clocks {axi_clk s_axi_aclk}]
set_clock_uncertainty -hold 8 [get_clocks {axi_clk s_axi_aclk}]

# TEST PINS
# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/libeccio_duc_common.tcl
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# BAND AND FEEDBACK INPUTS
set_input_delay {*}$core_clock -max 375 [get_ports {band0_* band1_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {band0_* band1_*}]
set_input_delay {*}$core_clock -max 425 [get_ports fb_*]
set_input_delay {*}$core_clock -min 0 [get_ports fb_*]

# COMPOSITE OUTPUT
set_output_delay {*}$core_clock -max 470 [get_ports out_*]
set_output_delay {*}$core_clock -min 0 [get_ports out_*]

# AXI4-LITE
# The SoC's bridge runs on the forwarded s_axi_aclk, so the AXI budgets count from that clock's
# arrival at its own port, not from the AXI registers.
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid s_axi_aresetn_out}]
set_input_delay -clock s_axi_aclk -max 940 $axi_inputs
set_input_delay -clock s_axi_aclk -min 0 $axi_inputs
set_output_delay -clock s_axi_aclk -max 940 $axi_outputs
set_output_delay -clock s_axi_aclk -min 0 $axi_outputs

# SCAN PORTS
# Nothing samples the scan ports in this mode. They keep the shift budget, 40% of the period, so
# that the chain ends stay constrained.
set_input_delay {*}$core_clock -max 376 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 376 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# RESETS
# rst_n and s_axi_aresetn are asynchronous and each enters a two-flop synchronizer on clk.
# The input delay only starts the path for the timer, and the wire to the first stage is bounded
# to one clk period.
set_input_delay 0 -clock clk [get_ports {rst_n s_axi_aresetn}]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
# Nothing launches the resets, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
