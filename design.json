{
  "top": "tarakihi_olc",
  "files": [
    "rtl/olc_pkg.sv",
    "rtl/blend_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/compositor.sv",
    "rtl/edge_store.sv",
    "rtl/frame_store.sv",
    "rtl/geometry.sv",
    "rtl/ingress_fifo.sv",
    "rtl/mul17.sv",
    "rtl/mul25.sv",
    "rtl/packet_parser.sv",
    "rtl/pix_skid.sv",
    "rtl/pose_latch.sv",
    "rtl/raster_back.sv",
    "rtl/rasterizer.sv",
    "rtl/recip_seed.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_packer.sv",
    "rtl/sample_array.sv",
    "rtl/scanout.sv",
    "rtl/setup_bin.sv",
    "rtl/setup_table_bank.sv",
    "rtl/setup_tables.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/strip_control.sv",
    "rtl/strip_ring.sv",
    "rtl/sync_bit.sv",
    "rtl/tarakihi_olc.sv",
    "rtl/transform.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_fab", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_tarakihi_olc",
    "files": ["tb/tb_tarakihi_olc.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=culling", "+test=edges", "+test=frames", "+test=malformed", "+test=rate", "+test=reset_both", "+test=reset_core", "+test=reset_fab", "+test=strips", "+test=transform", "+test=transparent"]
  },
  "spec": "doc/plan.rst",
  "model": "model/olc_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/tarakihi_olc.sdc"]},
  "goal": {"figure": "bench_strip_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
