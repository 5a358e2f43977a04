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
# The driver takes the smallest buffer, so that its loads see a slow edge
set driver [[$net getFirstOutput] getInst]
$driver swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
puts "case: [$driver getName] is now a BUFx2"
# A star on M4 from the driver to every load. Each branch climbs from the driver pin's
# M1 shape to M4 and comes down on the load pin's, since extraction finds a net's pins
# by the shapes that touch them.
set driver_iterm [$net getFirstOutput]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
proc pin_point {iterm} {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "M1"} {
      return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
    }
  }
  error "case: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no M1 shape"
}
set tech [ord::get_db_tech]
set up [lmap name {VIA12 VIA23 VIA34} {$tech findVia $name}]
lassign [pin_point $driver_iterm] x0 y0
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set junction ""
foreach iterm $loads {
  lassign [pin_point $iterm] lx ly
  if {$junction eq ""} {
    $encoder newPath [$tech findLayer M1] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addITerm $driver_iterm
    foreach via $up {
      set junction [$encoder addTechVia $via]
    }
  } else {
    $encoder newPath $junction ROUTED
  }
  if {$lx != $x0} {
    $encoder addPoint $lx $y0
  }
  if {$ly != $y0} {
    $encoder addPoint $lx $ly
  }
  foreach via [lreverse $up] {
    $encoder addTechVia $via
  }
  $encoder addITerm $iterm
}
$encoder end
puts "case: [$net getName] rerouted on M4 over [format %.1f [um $longest]] um"

# What the report must name: the net, and the loads whose transition the weak driver spoils
set channel [open [file join $::env(CASE_DIR) clock_layers_bad.case] w]
puts $channel "net [$net getName]"
foreach iterm $loads {
  if {[$iterm isInputSignal]} {
    puts $channel "load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
close $channel

set ::flow_dir $::env(CASE_DIR)
save_stage clock_layers_bad
