name,figure,value
xtp_slice,bench_extrinsic_latency_cycles,7
xtp_slice,bench_extrinsic_sector_cycles,128
xtp_slice,bench_hard_sector_cycles,128
xtp_slice,bench_soft_lanes,64
xtp_slice,bench_soft_sector_cycles,255
xtp_slice,cell_area_um2,1743.86
xtp_slice,core_area_um2,16548.5
xtp_slice,die_area_um2,16597.6
xtp_slice,excepted_endpoints,0
xtp_slice,exceptions,1
xtp_slice,hold_slack_ns,0.003426
xtp_slice,period_ns,1
xtp_slice,power_mw,63.9302
xtp_slice,setup_slack_ns,0.030352
xtp_slice,synth_cells,10105
xtp_slice,timed_endpoints,10392
xtp_slice,wire_length_um,157346
