# Bad input for the clock-layer report: one trunk net rerouted as a straight M4 wire,
# and its driver swapped for the smallest buffer
# usage: FLOW_DIR=... CASE_DIR=... openroad -exit tests/cases/clock_layers_bad.tcl
source flow/backend.tcl

set stage [expr {[info exists ::env(CLOCK_LAYERS_STAGE)] ? $::env(CLOCK_LAYERS_STAGE) : "6_final"}]
load_stage $stage
read_corners
set ::clock_tree_built 1
read_constraints

# The longest trunk net gets a new wire from its driver to its farthest load
set chosen ""
set longest 0
foreach net [clock_nets_above_leaf] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found x0 y0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$span > $longest} {
      set longest $span
      set chosen [list $net $x0 $y0 $x1 $y1]
    }
  }
}
if {$chosen eq "" || [um $longest] < 20.0} {
  error "case: no trunk net spans 20 um"
}
lassign $chosen net x0 y0 x1 y1
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x1 $y0
$encoder addPoint $x1 $y1
$encoder end
puts "case: [$net getName] rerouted on M4 over [format %.1f [um $longest]] um"
set driver [[$net getFirstOutput] getInst]
$driver swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
puts "case: [$driver getName] is now a BUFx2"

set ::flow_dir $::env(CASE_DIR)
save_stage clock_layers_bad
