# Detailed route
source [file dirname [info script]]/backend.tcl

load_stage 5_1_grt
if {![grt::have_routes]} {
  error "flow: 5_1_grt holds no global route"
}

set_backend_layers
set drc_report [file join $report_dir 5_2_route_drc.rpt]
set route_args [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]
# QRB_DROUTE_END_ITER bounds the router's passes (its own limit is 64), so that a run
# whose violations stop falling still reaches a database; the count left is reported.
if {[info exists ::env(QRB_DROUTE_END_ITER)] && $::env(QRB_DROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(QRB_DROUTE_END_ITER)
}
detailed_route {*}$route_args

# Antennas
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file [file join $report_dir 5_2_antennas.rpt]

if {![design_is_routed]} {
  error "flow: unrouted nets after detailed routing"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "backend: $violations routing violations"

# The router's patches are lost in extraction, so the database is written first.
save_stage 5_2_route

# Timing on extracted wires
read_timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $flow_dir 5_2_route.spef]
foreach corner {WC BC} {
  read_spef -corner $corner [file join $flow_dir 5_2_route.spef]
}
report_stage 5_2_route
