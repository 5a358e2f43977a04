# Database for scan_enable.tcl from the netlist in CASE_NETLIST
set lef $::env(FLOW_HOME)/platforms/asap7/lef
set netlist $::env(CASE_NETLIST)

read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $netlist
link_design qrb

initialize_floorplan -site asap7sc7p5t -die_area {0 0 21.6 32.4} -core_area {1.08 1.62 20.52 30.78}
write_db [file rootname $netlist].odb
