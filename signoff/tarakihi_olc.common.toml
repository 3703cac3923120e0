# Tarakihi-OLC sign-off: what every configuration shares (macros, scan, crossings).
# Each configuration includes this file beside its locked limits and sets the clk_core period of its modes.

# SRAM macros, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL only declares the ports"


# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled only by two-flop reset synchronizers (rst_fab_n in both domains)"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray_q*", "u_fifo.rd_gray_core*", "u_fab_reset_core.rst*"]
reason = "FIFO Gray pointers into two-flop synchronizers of the other domain, and the core-side copy of the fab reset returning to clk_fab"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_q*"]
reason = "FIFO words are read into clk_core only below the synchronized write pointer, so they have settled"
