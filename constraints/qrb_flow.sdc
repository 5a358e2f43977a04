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
# Sign-off times scan_en in the shift mode only, against the 10 ns clock after its 4 ns
# port delay, and the func mode holds it at 0. Timed at 1.176 ns here it only drew repair
# away from the functional paths, so its setup gets five functional cycles (5.88 ns less
# the 470 ps port delay, inside the shift mode's 6 ns) and its hold stays at the usual
# edge, as in the shift mode.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
