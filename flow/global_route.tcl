# Last global route of the repaired database, and antenna repair
source [file dirname [info script]]/backend.tcl

load_stage 5_1_repair
read_timing

# Layer capacity (layer_adjustments in backend.tcl). The trunk rule and the clock nets'
# signal type are kept in the database.
layer_adjustments
pin_access

# Trunk rule in the west band
# The command column blocks M1 to M4 from y 36 to 171 um, so the band west of it leaves
# only over the macros on M6 or round the column's ends, and the overflow of run t22
# lies there. When FastRoute ends its passes with overflow, it takes the trunk rule off
# one clock net that crosses an overflowing edge and starts all its passes again
# (GRT-0273), which ran seven rounds of 30 passes on run t21b's database without
# converging. The rule therefore stays off every clock net with a pin west of the
# column, where its three-track width would take the tracks that cross.
set block [ord::get_db_block]
set column_x 1e9
foreach inst [$block getInsts] {
  if {[string match *u_cmdq*u_macro [$inst getName]]} {
    set column_x [expr {min($column_x, [um [[$inst getBBox] xMin]])}]
  }
}
set relaxed 0
set kept 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set west 0
  foreach iterm [$net getITerms] {
    if {[lindex [pin_centre $iterm] 0] < [dbu $column_x]} {
      set west 1
      break
    }
  }
  if {$west} {
    $net setNonDefaultRule NULL
    incr relaxed
  } else {
    incr kept
  }
}
puts [format "backend: trunk rule off %d clock nets west of x %.2f um, kept on %d" $relaxed $column_x $kept]

# Last route
# Not timing-driven, as after each repair in grt_repair.tcl. On run t21b's repaired
# database, with the trunk rule off every clock net, 30 passes left 1,012 tracks of
# overflow at the reserve below and 100 with M2 at 0.30, M3 at 0.25, M4-M5 at 0.08
# and M7 at 0.10, nearly all within 20 um of the west edge by the north-west corner.
# So the route is drawn once more at that smaller reserve if overflow is left, and
# overflow after that stops the stage. The congestion is written every 10 passes.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M4-M5 0.16
set route_args [list -congestion_iterations 30 -critical_nets_percentage 0 -verbose \
  -congestion_report_iter_step 10]
if {[catch {global_route {*}$route_args -congestion_report_file [file join $report_dir 5_1_congestion_timing.rpt]} message]} {
  puts "backend: the last route overflowed ($message); routing again with less reserve"
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-M5 0.08
  set_global_routing_layer_adjustment M7 0.10
  global_route {*}$route_args -congestion_report_file [file join $report_dir 5_1_congestion_retry.rpt]
  puts "backend: the last route drawn with M2 0.30, M3 0.25, M4-M5 0.08 and M7 0.10"
}
check_placement

# Antennas
repair_antennas -iterations 5
check_antennas -report_file [file join $report_dir 5_1_antennas.rpt]

estimate_parasitics -global_routing
report_stage 5_1_grt

save_stage 5_1_grt
