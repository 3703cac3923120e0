# Tarakihi-OLC sign-off at the 1.0 GHz speed grade (clk_core 1000 ps)
include = ["signoff/tarakihi_olc.limits.toml", "signoff/tarakihi_olc.common.toml",
           "signoff/tarakihi_olc.release.toml"]
design = "design.json"

# Modes
# CLK_CORE_PERIOD (ps) is the speed grade's clk_core period, which the constraints read. Shift keeps its own test
# clocks and takes it only for the bounds of one functional clk_core period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "1000" }

# Power, on the bench's workload run at this grade's periods
[power]
workload = "test=workload"
