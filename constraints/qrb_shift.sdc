# qrb scan shift mode, 100 MHz
set clock_period 10000
array set port_budget {axi 4000 d2d 4000 south 4000 ring 4000 reset 4000 test 4000}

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

# scan_en has no case analysis in this mode, so the port delay that test.sdc gives it
# reaches the SE pin of every scan flop and clock gate, and the shift and capture paths
# are both timed at 10 ns.
source constraints/test.sdc
