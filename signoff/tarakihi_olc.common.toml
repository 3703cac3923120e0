# Tarakihi-OLC sign-off: what both speed grades share (files, macros, scan, power, crossings, views).
# Each grade's configuration includes this file beside its locked limits and sets the clk_core period of its modes.

[files]
synth = "build/tarakihi_olc/synth/tarakihi_olc.v"
def = "build/tarakihi_olc/final.def"
gds = "build/tarakihi_olc/final.gds"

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

# Hand-off views, committed as make views writes them from the signed-off layout
[[rebuilt]]
committed = "views/tarakihi_olc.lef"
built = "build/tarakihi_olc/views/tarakihi_olc.lef"

[[rebuilt]]
committed = "views/tarakihi_olc_func_ss.lib"
built = "build/tarakihi_olc/views/tarakihi_olc_func_ss.lib"

[[rebuilt]]
committed = "views/tarakihi_olc_shift_ss.lib"
built = "build/tarakihi_olc/views/tarakihi_olc_shift_ss.lib"

[[rebuilt]]
committed = "views/tarakihi_olc_func_tt.lib"
built = "build/tarakihi_olc/views/tarakihi_olc_func_tt.lib"

[[rebuilt]]
committed = "views/tarakihi_olc_shift_tt.lib"
built = "build/tarakihi_olc/views/tarakihi_olc_shift_tt.lib"

[[rebuilt]]
committed = "views/tarakihi_olc_func_ff.lib"
built = "build/tarakihi_olc/views/tarakihi_olc_func_ff.lib"

[[rebuilt]]
committed = "views/tarakihi_olc_shift_ff.lib"
built = "build/tarakihi_olc/views/tarakihi_olc_shift_ff.lib"

[[rebuilt]]
committed = "views/tarakihi_olc_func.sdc"
built = "build/tarakihi_olc/views/tarakihi_olc_func.sdc"

[[rebuilt]]
committed = "views/tarakihi_olc_shift.sdc"
built = "build/tarakihi_olc/views/tarakihi_olc_shift.sdc"

[[rebuilt]]
committed = "views/tarakihi_olc_func_1100.sdc"
built = "build/tarakihi_olc/views/tarakihi_olc_func_1100.sdc"

[[rebuilt]]
committed = "views/tarakihi_olc_shift_1100.sdc"
built = "build/tarakihi_olc/views/tarakihi_olc_shift_1100.sdc"
