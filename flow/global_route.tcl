# Last global route of the repaired database, and antenna repair
source [file dirname [info script]]/backend.tcl

load_stage 5_1_repair
read_timing

# Layer capacity (layer_adjustments in backend.tcl). The trunk rule and the clock nets'
# signal type are kept in the database.
layer_adjustments
pin_access

# The route is not timing-driven, as after each repair in grt_repair.tcl. Run t19's
# route after the hold and second electrical repairs overflowed at the stage's
# capacities, in 17 gcells on its third try and 97 (139 tracks) on its fourth, all
# within 13 um of the west edge and 23 um of the south, beside u_port3's write skid
# buffer and the axi3 write-data pins; the router advised less reserve (GRT-0704). With
# the reserve on M2 at 0.40 and on M4-M5 at 0.16 in place of 0.45 and 0.2 the fourth try
# routed with no overflow. Run t21b's route at the stage's capacities did not converge:
# FastRoute ran its 30 passes three times in 60 minutes, dropping the trunk rule from
# one clock net between rounds (GRT-0273), and was stopped. So the route starts with
# the smaller reserve, writes its congestion every 10 passes to show how it converges,
# and is drawn once more with M3 at 0.30 and M7 at 0.15 as well if overflow is left;
# overflow after that stops the stage.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M4-M5 0.16
set route_args [list -congestion_iterations 30 -critical_nets_percentage 0 -verbose \
  -congestion_report_iter_step 10]
if {[catch {global_route {*}$route_args -congestion_report_file [file join $report_dir 5_1_congestion_timing.rpt]} message]} {
  puts "backend: the last route overflowed ($message); routing again with M3 at 0.30 and M7 at 0.15"
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M7 0.15
  global_route {*}$route_args -congestion_report_file [file join $report_dir 5_1_congestion_retry.rpt]
  puts "backend: the last route drawn with M2 0.40, M3 0.30, M4-M5 0.16 and M7 0.15"
}
check_placement

# Antennas
repair_antennas -iterations 5
check_antennas -report_file [file join $report_dir 5_1_antennas.rpt]

estimate_parasitics -global_routing
report_stage 5_1_grt

save_stage 5_1_grt
