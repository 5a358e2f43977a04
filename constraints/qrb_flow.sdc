# qrb implementation constraints, functional clock with scan enable free

# scan_en has no case analysis here. Held at either value, the flow would never time
# the shift paths behind the clock gates and so never repair their hold.
set clock_period 1176
array set port_budget {axi 470 d2d 640 south 530 ring 590 reset 470 test 470}

source constraints/clock.sdc
source constraints/electrical.sdc
source constraints/derate.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source constraints/axi.sdc
source constraints/d2d.sdc
source constraints/south.sdc
source constraints/ring.sdc
source constraints/reset.sdc
source constraints/test.sdc

# scan_en setup
# scan_en settles long before the shift edge that uses it. The shift SDC times it against
# the 10 ns shift period and the func SDC holds it at 0, so here its setup gets eight
# functional cycles and its hold stays at the usual edge. Timed at 1.176 ns it only drew
# repair away from the functional paths.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
