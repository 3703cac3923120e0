# Tarakihi-OLC at the 1.1 GHz speed grade: the specification's limits for the flat block,
# the same as at 1.0 GHz except for the clk_core period

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates for IR analysis, per instance
[power.macro_mw]
fakeram7_256x256 = 5.0
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0
fakeram_256x64 = 2.0

# Clocks: functional mode, clk_core at 1.1 GHz (909 ps)
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_fab"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# Ingress from the render fabric, across the die
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.2]
load_ff = 10.0

# Pose from the sensor-fusion block, far corner
[[timing.port]]
name = ["pose_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

# Strip request from display timing
[[timing.port]]
name = ["strip_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# Pixel stream to the warp stage, abutting east
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
load_ff = 4.0

# Other ports in functional mode: scan, clocks
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Strip latency of the bench strip, pose latch to last ring write
[[goal]]
figure = "bench_strip_cycles"
max = 8000

# Sustained compositor rate: one primitive per span per cycle, from the bench's rate run
[[goal]]
figure = "bench_compositor_cycles_per_primitive"
min = 1.0
max = 1.0

# Outline frozen at RTL freeze: 56% utilization of the scan-inserted cells and the nine macros,
# core 262.0 x 187.4 um (1.40:1) in a die of 266.3 x 191.7 um
[[goal]]
figure = "die_area_um2"
max = 51060

# Power at TT on the bench workload, the SRAM estimates included: at least 10% below
# the 80.0 mW at 1.1 GHz of version 1.2
[[goal]]
figure = "power_mw"
max = 72.0
