# Tarakihi-OLC metal-only ECO trial at the 1.1 GHz speed grade (clk_core 909 ps). The strip parity
# change of eco/strip_parity.patch exists only to try the ECO flow and is never released.
include = ["signoff/tarakihi_olc_1100.limits.toml", "signoff/tarakihi_olc.common.toml"]
design = "design_eco_1100.json"

[files]
synth = "build/tarakihi_olc_eco/synth/tarakihi_olc.v"
def = "build/tarakihi_olc_eco/final.def"
gds = "build/tarakihi_olc_eco/final.gds"

# Base layers, supply mesh, pins and outline as released; the new logic is
# wired on M2 to M7 and V1 to V6 between spare cells that were placed already.
# The new V1 vias land on the cells' M1 pins, which the check counts as M1
# changes, so M1 is held by the cells' own shapes under base_layers.
[frozen]
start = "build/tarakihi_olc/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_16_0_dffhqnx1", "spare_16_1_dffhqnx1", "spare_35_1_dffhqnx1", "spare_40_0_dffhqnx1", "spare_40_1_dffhqnx1"]
reason = "a metal-only change: cells, fill and taps keep their places and the supply mesh its shapes; the five spare flops that the trial uses join leaf nets of the clock tree"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

[power]
workload = "test=workload,fab_ratio=2.7503"
