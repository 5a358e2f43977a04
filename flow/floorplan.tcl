# Core and die outline from the synthesized netlist
source [file dirname [info script]]/common.tcl

load_stage 1_synth
read_corners
read_constraints
check_constrained

# Area figures
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_increase 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} {
      error "flow: no scan twin for [$master getName]"
    }
    set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    set scan_increase [expr {$scan_increase + $twin_area - $area}]
    incr flops
  }
}

# Core and die outline
# The core is 0.54k wide and 0.81k tall, so height is exactly 1.5 times width and both
# edges fall on whole sites and rows (0.054 by 0.27 um). The die adds 0.54 um at the
# west and east edges and 0.81 um (three rows) at the north and south, so the die, which
# is the block's outline in its LEF and GDS, is 1.5 times as tall as wide too.
set target_utilization 0.52
set core_target [expr {($cell_area + $scan_increase + $macro_area) / $target_utilization}]
set steps [expr {int(ceil(sqrt($core_target / 1.5) / 0.54))}]
set core_width [expr {0.54 * $steps}]
set core_height [expr {0.81 * $steps}]
set margin_x 0.54
set margin_y 0.81

puts [format "flow: standard cells %.1f um2, %d flops, scan increase %.1f um2 (%.4f um2 a flop)" \
  $cell_area $flops $scan_increase [expr {$flops ? $scan_increase / $flops : 0}]]
puts [format "flow: macros %.1f um2, total %.1f um2, core %.2f x %.2f um (%.1f um2) at %.1f%% utilization" \
  $macro_area [expr {$cell_area + $scan_increase + $macro_area}] $core_width $core_height \
  [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $scan_increase + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set die [$block getDieArea]
if {[$core dx] * 3 != [$core dy] * 2 || [$die dx] * 3 != [$die dy] * 2} {
  error "flow: core [um [$core dx]] x [um [$core dy]] um or die [um [$die dx]] x [um [$die dy]] um is not 1 to 1.5"
}

save_stage 2_1_floorplan
