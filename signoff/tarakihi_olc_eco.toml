# Tarakihi-OLC metal-only ECO trial at the 1.0 GHz speed grade (clk_core 1000 ps). The strip parity
# change of eco/strip_parity.patch exists only to try the ECO flow and is never released.
include = ["signoff/tarakihi_olc.limits.toml", "signoff/tarakihi_olc.common.toml"]
design = "design_eco.json"

[files]
synth = "build/tarakihi_olc_eco/synth/tarakihi_olc.v"
def = "build/tarakihi_olc_eco/final.def"
gds = "build/tarakihi_olc_eco/final.gds"

# Base layers, supply mesh, pins and outline as released; the new logic is
# wired on M2 to M7 and V1 to V6 between spare cells that were placed already.
[frozen]
start = "build/tarakihi_olc/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M8", "M9", "V7", "V8"]
reason = "a metal-only change: cells, fill and taps keep their places, M1 and the supply mesh keep their shapes"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "1000" }

[power]
workload = "test=workload"
