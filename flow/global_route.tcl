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
# buffer and the axi3 write-data pins, where the route before those repairs had none;
# the router advised less reserve (GRT-0704). Such a route is drawn again once with
# the reserve on M2 at 0.40 and on M4-M5 at 0.16 in place of 0.45 and 0.2, which
# routed the fourth try with no overflow; overflow after that stops the stage.
set route_args [list -congestion_iterations 30 -critical_nets_percentage 0 -verbose]
if {[catch {global_route {*}$route_args -congestion_report_file [file join $report_dir 5_1_congestion_timing.rpt]} message]} {
  puts "backend: the last route overflowed ($message); routing again with less reserve on M2 and M4-M5"
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M4-M5 0.16
  global_route {*}$route_args -congestion_report_file [file join $report_dir 5_1_congestion_retry.rpt]
  puts "backend: the last route drawn with M2 at 0.40 and M4-M5 at 0.16"
}
check_placement

# Antennas
repair_antennas -iterations 5
check_antennas -report_file [file join $report_dir 5_1_antennas.rpt]

estimate_parasitics -global_routing
report_stage 5_1_grt

save_stage 5_1_grt
