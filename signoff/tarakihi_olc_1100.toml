# Tarakihi-OLC sign-off at the 1.1 GHz speed grade (clk_core 909 ps)
include = ["signoff/tarakihi_olc_1100.limits.toml", "signoff/tarakihi_olc.common.toml",
           "signoff/tarakihi_olc.release.toml"]
# The bench runs clk_core at 909 ps, with clk_fab kept at 2.5 ns through the
# bench's clock ratio (2.5 / 0.909).
design = "design_1100.json"

# Modes
# CLK_CORE_PERIOD (ps) is the speed grade's clk_core period, which the constraints read. Shift keeps its own test
# clocks and takes it only for the bounds of one functional clk_core period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

# Power, on the bench's workload run at this grade's periods
[power]
workload = "test=workload,fab_ratio=2.7503"
