# The shift mode as it was with scan_en held at 1, for scan_enable.tcl: no SE pin is timed
set clock_period 10000
array set port_budget {axi 4000 d2d 4000 south 4000 ring 4000 reset 4000 test 4000}

source constraints/clock.sdc

# Scan enable held high, so every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
