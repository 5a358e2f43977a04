# Clock trunk rule, global route and repair on routed estimates. The repaired and
# legalised database is saved before its last route (5_1_repair), which global_route.tcl
# draws, so that the route can be drawn again without the repairs.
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
legalise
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

# Layer capacity (layer_adjustments in backend.tcl)
layer_adjustments

pin_access
# The routes of this stage serve only as estimates for the repairs; global_route.tcl
# draws the one that must be clean. Run t21's first route met overflow in the
# south-west corner (2 tracks on M4), spent 40 minutes in 30 congestion passes, the
# timing-driven ones recomputing the critical nets' slack in every maze pass
# (CalculatePartialSlack), and then stopped the stage (GRT-0116). So these routes are
# not timing-driven, take five congestion passes and accept what overflow is left.
set estimate_route [list -congestion_iterations 5 -critical_nets_percentage 0 -allow_congestion -verbose]
global_route {*}$estimate_route -congestion_report_file [file join $report_dir 5_1_congestion.rpt]
estimate_parasitics -global_routing
report_stage 5_1_grt_initial

# Repair on routed estimates
# The routed wires of run t16 left 974 pins over the SDC's 90 ps data slew at SS (worst
# 206.6 ps behind a hold buffer), repaired here on estimates with no margin. Slews get
# a 20% margin, and a second pass after hold repair covers the hold buffers' loads.
# The electrical and hold repairs read placement estimates (QRB_REPAIR_ESTIMATE,
# global_routing as the other choice). On global-route estimates each repaired net is
# routed again by FastRoute (updateDirtyRoutes), which took about 32 minutes of the
# first electrical repair and 30 of the hold repair in run t19. On placement estimates
# run t21b saved the repaired database 35 minutes into the stage, against 107, and
# setup repair, which keeps the routed estimates either way, ended at +0.6 ps.
set repair_estimate [expr {[info exists ::env(QRB_REPAIR_ESTIMATE)] && $::env(QRB_REPAIR_ESTIMATE) ne "" ? $::env(QRB_REPAIR_ESTIMATE) : "placement"}]
if {$repair_estimate ni {global_routing placement}} {
  error "flow: QRB_REPAIR_ESTIMATE must be global_routing or placement, not $repair_estimate"
}
puts "backend: electrical and hold repairs on $repair_estimate estimates"
if {$repair_estimate eq "placement"} {
  estimate_parasitics -placement
}
repair_design -slew_margin 20 -cap_margin 10 -verbose
# After each repair the placement is legalised and the whole design routed again. The
# incremental route (-start_incremental, -end_incremental) took over 30 minutes in its
# maze passes after the second repair of run t19, where the first full route of every
# net took five. A full route after the first repair then also ran over 15 minutes,
# and four stack samples all found its maze passes in OpenSTA's required times, called
# for the slack of the timing-critical nets (CalculatePartialSlack). The routes after
# a repair are therefore not timing-driven (-critical_nets_percentage 0).
legalise
global_route {*}$estimate_route -congestion_report_file [file join $report_dir 5_1_congestion_design.rpt]
estimate_parasitics -global_routing

# Useful skew (useful_skew in backend.tcl) runs in the ECO stage only. Here, ahead of
# setup repair, 598 endpoints missed in run t29 and the step put 354 groups of
# registers behind buffers of their own: the last global route then read TNS
# -2,864.8 ps and a register clock spread of 122.2 ps at SS, against -137.4 ps and
# 73.1 ps for run t28 without it (run t29 was also synthesized with
# --no-implicit-memories, so the two runs differ in that as well).
repair_timing -setup -repair_tns 100 -max_iterations 100 -verbose
# Hold at FF read 22 ps worse on the extracted wires of run t16 than on these estimates,
# with a margin of 10 ps (-12.2 ps in the flow, -9.0 ps in sign-off).
if {$repair_estimate eq "placement"} {
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin 15 -verbose
repair_design -slew_margin 20 -cap_margin 10 -verbose
legalise
check_placement
save_stage 5_1_repair
