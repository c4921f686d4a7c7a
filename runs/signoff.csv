name,figure,value
czt_recon,bench_cycles_per_event,16
czt_recon,bench_latency_cycles,47
czt_recon,cell_area_um2,1.20492e+06
czt_recon,core_area_um2,6.32375e+06
czt_recon,die_area_um2,6.43122e+06
czt_recon,excepted_endpoints,12734
czt_recon,exceptions,10
czt_recon,hold_slack_ns,0.082562
czt_recon,max_delays_ns,9.6
czt_recon,period_ns,9.615
czt_recon,power_mw,123.258
czt_recon,setup_slack_ns,0.005702
czt_recon,synth_cells,87660
czt_recon,timed_endpoints,96448
czt_recon,wire_length_um,6.36444e+06
czt_recon_b1,bench_cycles_per_event,16
czt_recon_b1,bench_latency_cycles,47
czt_recon_b1,cell_area_um2,1.20492e+06
czt_recon_b1,core_area_um2,6.32375e+06
czt_recon_b1,die_area_um2,6.43122e+06
czt_recon_b1,excepted_endpoints,12746
czt_recon_b1,exceptions,10
czt_recon_b1,hold_slack_ns,0.082562
czt_recon_b1,max_delays_ns,9.6
czt_recon_b1,period_ns,9.615
czt_recon_b1,power_mw,123.27
czt_recon_b1,setup_slack_ns,0.002598
czt_recon_b1,synth_cells,88846
czt_recon_b1,timed_endpoints,96456
czt_recon_b1,wire_length_um,6.39902e+06
