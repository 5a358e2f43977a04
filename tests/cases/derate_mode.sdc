# Functional mode with the derates of derate_ocv_only.sdc and no clock transition limit
set clock_period 1176
array set port_budget {axi 470 d2d 640 south 530 ring 590 reset 470 test 470}

source constraints/clock.sdc

set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads, and the design-wide transition limit only
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [get_ports *]
set_max_transition 90 [current_design]

source tests/cases/derate_ocv_only.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source constraints/axi.sdc
source constraints/d2d.sdc
source constraints/south.sdc
source constraints/ring.sdc
source constraints/reset.sdc
source constraints/test.sdc
