# Tarakihi-OLC sign-off: the released layout and its hand-off views, for both speed grades

[files]
synth = "build/tarakihi_olc/synth/tarakihi_olc.v"
def = "build/tarakihi_olc/final.def"
gds = "build/tarakihi_olc/final.gds"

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
