name,figure,value
tarakihi_olc,bench_compositor_cycles_per_primitive,1
tarakihi_olc,bench_strip_cycles,6343
tarakihi_olc,cell_area_um2,12834.2
tarakihi_olc,core_area_um2,49095.1
tarakihi_olc,die_area_um2,51055.1
tarakihi_olc,excepted_endpoints,566
tarakihi_olc,exceptions,14
tarakihi_olc,hold_slack_ns,0.008732
tarakihi_olc,max_delays_ns,1
tarakihi_olc,period_ns,1
tarakihi_olc,power_mw,74.943
tarakihi_olc,setup_slack_ns,0.048785
tarakihi_olc,synth_cells,64831
tarakihi_olc,timed_endpoints,77580
tarakihi_olc,wire_length_um,673871
