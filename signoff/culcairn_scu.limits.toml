# Culcairn-SCU hard macro: the specification's targets
kind = "block"
kit = "asap7"

# ceiling, twice the planned 52,000 placed cells
cells = 104000

[timing]
# crossings between clk and pclk, and the asynchronous resets
max_delay_ns = 1.0

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# transcript node, abutting the notch
[[timing.port]]
name = "tr_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# stream ports, across the channel to the NoC router
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port in scan shift, from the tester at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop at the slow corner, 5 mW for each SRAM on top of its abstract model
[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 5.0

# sustained workload: sumcheck of a 256-point layer, all eight rounds, 20N cycles a round at two lanes
# and inversely with the lane count, so the figure is taken back to two lanes
[[goal]]
figure = "layer_cycles_two_lanes"
value = "bench_layer_cycles * bench_lanes / 2"
max = 10200

# parent layer of 256 parents, 5 cycles a parent at two lanes
[[goal]]
figure = "build_cycles_two_lanes"
value = "bench_build_cycles * bench_lanes / 2"
max = 1280

# challenge at the port to the first folded entry written, at any lane count
[[goal]]
figure = "bench_fold_latency"
max = 14

# outline frozen with the RTL: the L's bounding box of 303.48 x 203.04 um, from 53% utilization of the L core
[[goal]]
figure = "die_area_um2"
max = 61619
