# Malbork-CSF at 16 tap lanes in the compact outline, the cube shadow-map filter: the specification's targets.
# Times in ns, loads in fF. Corners are the kit's SS, TT and FF in the flavours used.

kind = "block"
kit = "asap7"

# planned size: about 50,000 placed cells; this bar is twice that, since
# synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[power]
# each 256x64 SRAM is taken at 3 mW
macro_mw = { fakeram_256x64 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: core 1.1 GHz, AXI4-Lite 550 MHz divided from it outside the block,
# scan shift 200 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# port budgets, counted from the mean clock arrival at the port registers
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["clk", "aclk"]
driver = "BUFx4_ASAP7_75t_R"

# scan ports in both modes, and every port in scan shift: 40% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput on cache hits: one interior lookup per 16/lanes clocks.
# hit_cycles: clocks from the first to the last result of an unbroken stream of
# interior hits with res_ready high; hit_lookups: results in that stream less one
[[goal]]
figure = "hit_interval_to_plan"
value = "bench_hit_cycles * bench_tap_lanes / (16.0 * bench_hit_lookups)"
max = 1.0

# latency: at most 22 clocks from request accepted to result valid for an
# interior footprint that hits, one more at 8 lanes
[[goal]]
figure = "hit_latency_to_plan"
value = "bench_hit_latency_max - (16.0 - bench_tap_lanes) / 8.0"
max = 22.0

# the derivative is built at 16 lanes, as the bench reads them from the block
[[goal]]
figure = "bench_tap_lanes"
min = 16.0

# outline of the compact derivative: a rectangle of 1.25 wide to 1 tall with at most
# 40,000 um2 of die, 17% less than the 16-lane derivative's 48,295 um2
[[goal]]
figure = "die_area_um2"
max = 40000.0
