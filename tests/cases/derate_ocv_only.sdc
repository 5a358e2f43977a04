# Derates without aging: 5% on cells and nets, 10% on the register file, at every corner
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

set register_file [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 $register_file
set_timing_derate -early -cell_delay 0.90 $register_file
