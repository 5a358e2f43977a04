# Clock trunk rule, global route and repair on routed estimates
source [file dirname [info script]]/backend.tcl

load_stage 4_cts
read_timing

# Slow clock edges
# A gate of port registers retapped to a trunk net for the port budgets can leave that
# net's far loads with a slow edge (130.9 ps at clkbuf_leaf_7_clk/A in run t8). A buffer
# whose loads see more than 55 ps at SS on placement estimates gets, once, a twin for the
# far half of them, legalised before routing. Hold repair below covers the change.
estimate_parasitics -placement
set edges 0
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  if {[worst_load_slew $net WC] > 55.0 && [split_driver [$driver getInst] edge] ne ""} {
    incr edges
  }
}
puts "backend: $edges clock drivers split for slow edges"
detailed_placement
estimate_parasitics -placement

# Clock trunk rule
# Every clock net above the leaf level gets double spacing and three times the minimum
# width on M6 and M7. Twice the width is what we want, but the kit's deck forbids any
# even multiple of the minimum width on those layers (M6.W.3, M7.W.3), so 96 nm is the
# narrowest legal width above it. The short stacks down to the buffer pins keep the
# default width.
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
foreach net [sta::find_all_clk_nets] {
  $net setSigType CLOCK
}
set trunks [clock_nets_above_leaf]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "backend: clock_trunk rule on [llength $trunks] nets"

# Layer capacity
# The datapath runs west to east on M2 to M4 and the ring crosses on M5, so the lower
# layers keep a larger reserve for the detailed router. M6 keeps none: over the write
# buffer columns the macros block M2 and M4, so every net that crosses them west to
# east, the trunks of the window clocks among them, takes M6 there. With 0.2 on M6
# global route left 282 overflows, all over bank 0, while M6 was 22% used overall
# (run t9).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.2

pin_access
global_route -congestion_iterations 30 -congestion_report_file [file join $report_dir 5_1_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_initial

# Repair on routed estimates
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 5_1_congestion_design.rpt]
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 100 -max_iterations 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 5_1_congestion_timing.rpt]
check_placement

# Antennas
repair_antennas -iterations 5
check_antennas -report_file [file join $report_dir 5_1_antennas.rpt]

estimate_parasitics -global_routing
report_stage 5_1_grt

save_stage 5_1_grt
