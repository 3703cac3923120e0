name,figure,value
tarakihi_olc,bench_compositor_cycles_per_primitive,1
tarakihi_olc,bench_strip_cycles,6343
tarakihi_olc,cell_area_um2,12827.8
tarakihi_olc,core_area_um2,49095.1
tarakihi_olc,die_area_um2,51055.1
tarakihi_olc,excepted_endpoints,566
tarakihi_olc,exceptions,14
tarakihi_olc,hold_slack_ns,0.006225
tarakihi_olc,max_delays_ns,1
tarakihi_olc,period_ns,1
tarakihi_olc,power_mw,53.9051
tarakihi_olc,setup_slack_ns,0.124391
tarakihi_olc,synth_cells,65396
tarakihi_olc,timed_endpoints,77598
tarakihi_olc,wire_length_um,679481
tarakihi_olc_1100,bench_compositor_cycles_per_primitive,1
tarakihi_olc_1100,bench_strip_cycles,6343
tarakihi_olc_1100,cell_area_um2,12827.8
tarakihi_olc_1100,core_area_um2,49095.1
tarakihi_olc_1100,die_area_um2,51055.1
tarakihi_olc_1100,excepted_endpoints,566
tarakihi_olc_1100,exceptions,14
tarakihi_olc_1100,hold_slack_ns,0.006225
tarakihi_olc_1100,max_delays_ns,0.909
tarakihi_olc_1100,period_ns,0.909
tarakihi_olc_1100,power_mw,55.8686
tarakihi_olc_1100,setup_slack_ns,0.033391
tarakihi_olc_1100,synth_cells,65396
tarakihi_olc_1100,timed_endpoints,77598
tarakihi_olc_1100,wire_length_um,679481
