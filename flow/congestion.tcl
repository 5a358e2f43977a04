# Trial global route of the placed database (or CONGESTION_STAGE), for congestion only
# Three iterations with the layer reserves of the routing stage and 0.2 on M6, and
# overflow allowed, so that a floorplan can be judged before the clock tree.
source [file dirname [info script]]/common.tcl

set stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "3_place"}]
load_stage $stage
read_corners
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2

file mkdir [file join $flow_dir reports]
set report [file join $flow_dir reports ${stage}_congestion.rpt]
global_route -congestion_iterations 3 -allow_congestion -congestion_report_file $report -verbose

# Overflow by region: the three macro columns and the rest
set regions [dict create]
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend columns [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
  }
}
set channel [open $report]
foreach {- x} [regexp -all -inline {bbox = \(([0-9.]+),} [read $channel]] {
  set where elsewhere
  foreach {x0 x1} $columns {
    if {$x >= $x0 - 2.0 && $x <= $x1 + 2.0} {
      set where "over a macro column"
    }
  }
  dict incr regions $where
}
close $channel
dict for {where count} $regions {
  puts "flow: $count congested gcells $where"
}
