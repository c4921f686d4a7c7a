name,figure,value
czt_recon,bench_cycles_per_event,16
czt_recon,bench_latency_cycles,47
czt_recon,cell_area_um2,1.21193e+06
czt_recon,core_area_um2,6.32375e+06
czt_recon,die_area_um2,6.43122e+06
czt_recon,excepted_endpoints,13144
czt_recon,exceptions,10
czt_recon,hold_slack_ns,0.089625
czt_recon,max_delays_ns,9.6
czt_recon,period_ns,9.615
czt_recon,power_mw,124.408
czt_recon,setup_slack_ns,0.310726
czt_recon,synth_cells,87362
czt_recon,timed_endpoints,96870
czt_recon,wire_length_um,6.41691e+06
czt_recon_b1,bench_cycles_per_event,16
czt_recon_b1,bench_latency_cycles,47
czt_recon_b1,cell_area_um2,1.21193e+06
czt_recon_b1,core_area_um2,6.32375e+06
czt_recon_b1,die_area_um2,6.43122e+06
czt_recon_b1,excepted_endpoints,13156
czt_recon_b1,exceptions,10
czt_recon_b1,hold_slack_ns,0.089248
czt_recon_b1,max_delays_ns,9.6
czt_recon_b1,period_ns,9.615
czt_recon_b1,power_mw,124.424
czt_recon_b1,setup_slack_ns,0.310926
czt_recon_b1,synth_cells,87926
czt_recon_b1,timed_endpoints,96878
czt_recon_b1,wire_length_um,6.45735e+06
