name,figure,value
qrb,bench_ar_to_flit_cycles,6
qrb,bench_write_gbps,13.6
qrb,cell_area_um2,15072.5
qrb,core_area_um2,27997.5
qrb,die_area_um2,28441.9
qrb,excepted_endpoints,0
qrb,exceptions,1
qrb,hold_slack_ns,-0.001448
qrb,period_ns,1.176
qrb,power_mw,97.2194
qrb,setup_slack_ns,-0.029263
qrb,synth_cells,80071
qrb,timed_endpoints,72356
qrb,wire_length_um,941187
