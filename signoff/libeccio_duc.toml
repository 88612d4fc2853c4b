include = "signoff/libeccio_duc.limits.toml"
design = "design.json"

# The layout's folder, which a run may name with -D flow_dir=FOLDER.
[vars]
flow_dir = "build/flow"

[files]
synth = "build/flow/1_synth.v"
odb = "$flow_dir/6_final.odb"
gds = "$flow_dir/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/libeccio_duc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/libeccio_duc_shift.sdc"]

# SCAN PORTS, FUNCTIONAL MODE
# The specification gives scan ports a budget only in shift mode. In func mode scan_en is 0,
# so they carry no data, and they keep the shift budget against clk to stay constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops on clk and then used synchronously"


# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, and the AXI4-Lite byte offset in bits 1:0 selects nothing"

# REGISTERS THAT SYNTHESIS REPACKED
# Yosys packs the 32-bit words of the first halfband's history shift register into wider
# words (history[0], [1] and [2] of the netlist have 128, 96 and 128 flops), so those flops
# keep no RTL name, and the rtl check found 32 of them without a partner in r10.
[[retimed]]
registers = ["u_hb0.u_hb1.history*", "u_hb1.u_hb1.history*"]
reason = "synthesis packs the history shift register of each band's first halfband into wide words, so its flops keep no RTL names and what they feed is judged over random runs"

# INSERTED TEST LOGIC
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added after synthesis, and scan_en is unused in the RTL"
