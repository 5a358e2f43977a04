name,figure,value
qrb,bench_ar_to_flit_cycles,6
qrb,bench_write_gbps,13.6
qrb,cell_area_um2,15349.1
qrb,core_area_um2,27997.5
qrb,die_area_um2,28441.9
qrb,excepted_endpoints,0
qrb,exceptions,1
qrb,hold_slack_ns,0.005342
qrb,period_ns,1.176
qrb,power_mw,98.4319
qrb,setup_slack_ns,-0.006589
qrb,synth_cells,80907
qrb,timed_endpoints,75164
qrb,wire_length_um,928736
