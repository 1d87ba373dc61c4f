name,figure,value
xtp_slice,bench_extrinsic_latency_cycles,7
xtp_slice,bench_extrinsic_sector_cycles,128
xtp_slice,bench_hard_sector_cycles,128
xtp_slice,bench_soft_lanes,64
xtp_slice,bench_soft_sector_cycles,254
xtp_slice,cell_area_um2,1883.88
xtp_slice,core_area_um2,15676.2
xtp_slice,die_area_um2,15724
xtp_slice,excepted_endpoints,0
xtp_slice,exceptions,1
xtp_slice,hold_slack_ns,-0.003776
xtp_slice,period_ns,1
xtp_slice,power_mw,64.2827
xtp_slice,setup_slack_ns,0.047033
xtp_slice,synth_cells,10106
xtp_slice,timed_endpoints,10392
xtp_slice,wire_length_um,162224
