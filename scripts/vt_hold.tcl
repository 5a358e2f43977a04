# Hold-buffer share, SLVT share, outline and starting utilization
# usage: CHECK_DB=X.odb CHECK_FLOORPLAN_DB=Y.odb openroad -no_init -no_splash -exit scripts/vt_hold.tcl

set hold_limit 8.0
set slvt_limit 32.0
set utilization_target 52.0
set utilization_tolerance 1.0

set failed 0
set checks 0

proc check {name passed text} {
  incr ::checks
  if {!$passed} {
    incr ::failed
  }
  puts [format "vt_hold %-12s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $text]
}

proc finish {} {
  set verdict [expr {$::checks && !$::failed ? "PASS" : "FAIL"}]
  puts "vt_hold $verdict ($::failed of $::checks checks failed)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc open_block {variable} {
  if {![info exists ::env($variable)]} {
    check setup 0 "$variable is not set"
    finish
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    check setup 0 "$variable: $path not found"
    finish
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    check setup 0 "$path: $message"
    finish
  }
  set block [[$db getChip] getBlock]
  puts "vt_hold: $variable $path, [llength [$block getInsts]] instances"
  return $block
}

# Taps, fill and decaps carry no logic and are left out of every cell figure
proc physical {master} {
  return [expr {[string match *WELLTAP [$master getType]] || [string match *SPACER [$master getType]] ||
                [string match ENDCAP* [$master getType]] || [string match DECAP* [$master getName]]}]
}

proc area {block master} {
  set units [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Hold buffers and Vt mix
# repair_timing -hold names its buffers hold<N>, so the name is what sets them apart
set block [open_block CHECK_DB]
set cells 0
set cell_area 0.0
set slvt 0
set slvt_area 0.0
set hold 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $master]} {
    continue
  }
  set size [area $block $master]
  incr cells
  set cell_area [expr {$cell_area + $size}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $size}]
  }
  if {[string match hold* [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $size}]
  }
}
if {$cells == 0} {
  check setup 0 "no standard cells in $::env(CHECK_DB)"
  finish
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
check hold_buffers [expr {$hold_share < $hold_limit}] [format \
  "%.2f%% of cell area (%d buffers, %.1f of %.1f um2), limit under %.0f%%" \
  $hold_share $hold $hold_area $cell_area $hold_limit]
set slvt_share [expr {100.0 * $slvt / $cells}]
check slvt [expr {$slvt_share <= $slvt_limit}] [format \
  "%.2f%% of cells (%d of %d, %.2f%% of area), limit %.0f%%" \
  $slvt_share $slvt $cells [expr {100.0 * $slvt_area / $cell_area}] $slvt_limit]

# Outline and starting utilization
# The die is the block's outline in its LEF and GDS. Its height must be exactly 1.5 times
# its width, so the ratio is compared in database units.
set block [open_block CHECK_FLOORPLAN_DB]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
check aspect [expr {[$die dy] * 2 == [$die dx] * 3}] [format \
  "die %.3f x %.3f um, height / width %.5f, target exactly 1.5" \
  [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] [expr {double([$die dy]) / [$die dx]}]]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![physical $master]} {
    set placed_area [expr {$placed_area + [area $block $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {100.0 * $placed_area / $core_area}]
check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] [format \
  "%.2f%% (cells and macros %.1f um2 in %.1f um2), target %.0f +- %.0f%%" \
  $utilization $placed_area $core_area $utilization_target $utilization_tolerance]

finish
