# Pin placement by edge; ring_out bits stand exactly below their ring_in bits
source [file dirname [info script]]/common.tcl

load_stage 2_3_macros
suppress_message PPL 70
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Horizontal M4 on the west and east edges, vertical M5 on the north and south
set track_m4 0.048
set track_m5 0.048
set offset_m4 0.012
set offset_m5 0.012

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc on_track {value offset pitch} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# Spread pins evenly from one point of an edge to another, in list order
proc spread {names edge from to} {
  set count [llength $names]
  if {!$count} {
    error "flow: no pins for the $edge edge between $from and $to"
  }
  set step [expr {double($to - $from) / $count}]
  if {abs($step) < 2 * $::track_m4} {
    error "flow: $count pins in [expr {$to - $from}] um of the $edge edge"
  }
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west {
        set y [on_track $position $::offset_m4 $::track_m4]
        place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
      }
      east {
        set y [on_track $position $::offset_m4 $::track_m4]
        place_pin -pin_name $name -layer M4 -location [list $::die_x1 $y] -pin_size {0.24 0.024} -force_to_die_boundary
      }
      north {
        set x [on_track $position $::offset_m5 $::track_m5]
        place_pin -pin_name $name -layer M5 -location [list $x $::die_y1] -pin_size {0.024 0.24} -force_to_die_boundary
      }
      south {
        set x [on_track $position $::offset_m5 $::track_m5]
        place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

proc span_x {names} {
  set x0 1e9
  set x1 -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pattern $names {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [um [$box xMin]])}]
        set x1 [expr {max($x1, [um [$box xMax]])}]
      }
    }
  }
  return [list $x0 $x1]
}

# West: AXI ports, port 0 northmost, each a quarter of the span, AR then AW then W
# Keep the pins 20 um clear of both core corners. Hold repair puts about four buffers
# beside each AXI input, and at a corner they can spread only one way, so after the
# tree's repair in run t21 the bands within 20 um of the west corners held the most of
# them. 20 um is as much as the edge can give up and still leave three M4 tracks a pin.
set corner_keepout 20.0
set west_y0 [expr {$core_y0 + $corner_keepout}]
set west_y1 [expr {$core_y1 - $corner_keepout}]
set quarter [expr {($west_y1 - $west_y0) / 4}]
for {set port 0} {$port < 4} {incr port} {
  set names [concat \
    [ports_matching [list axi${port}_ar*]] \
    [ports_matching [list axi${port}_aw*]] \
    [ports_matching [list axi${port}_w*]]]
  set top [expr {$west_y1 - $port * $quarter}]
  spread $names west $top [expr {$top - $quarter}]
}

# East: flit and credit, over the middle of the edge
set height [expr {$core_y1 - $core_y0}]
spread [ports_matching {d2d_*}] east [expr {$core_y1 - 0.1 * $height}] [expr {$core_y0 + 0.1 * $height}]

# Ring over the data columns, each ring_out bit exactly below its ring_in bit
lassign [span_x {*u_bank0_mem* *u_bank1_mem*}] ring_x0 ring_x1
set ring_in [ports_matching {ring_in*}]
set ring_out [ports_matching {ring_out*}]
if {[llength $ring_in] != [llength $ring_out]} {
  error "flow: [llength $ring_in] ring_in bits but [llength $ring_out] ring_out bits"
}
spread $ring_in north $ring_x0 $ring_x1
spread $ring_out south $ring_x0 $ring_x1

# South centre: clock, reset and scan, kept west of the ring
set test [concat {clk rst_n scan_en} [ports_matching {scan_in*}] [ports_matching {scan_out*}]]
set pitch 0.192
set test_length [expr {[llength $test] * $pitch}]
set test_x1 [expr {min(($core_x0 + $core_x1 + $test_length) / 2, $ring_x0 - 2.0)}]
set test_x0 [expr {$test_x1 - $test_length}]
spread $test south $test_x0 $test_x1

# South: completions and sideband, west of the test pins
set south [ports_matching {cpl_* sb_*}]
set south_x1 [expr {$test_x0 - 2.0}]
spread $south south [expr {$south_x1 - [llength $south] * $pitch}] $south_x1

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "flow: [llength $unplaced] port(s) not placed, first: [lindex $unplaced 0]"
}
puts "flow: [llength [$block getBTerms]] ports placed"
save_stage 2_4_pins
