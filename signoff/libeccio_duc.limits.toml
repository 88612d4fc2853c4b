kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_128x64 = 1.2

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.056]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["band0_*", "band1_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 10.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_update_cycles"
max = 16500

[[goal]]
figure = "bench_composite_interval_cycles"
max = 2

# OUTLINE, FROM RTL FREEZE
# 1.6:1 east-west at 50% starting utilization of the frozen RTL's cells and macros:
# 200.88 x 125.82 um.
[[goal]]
figure = "die_area_um2"
max = 25275
