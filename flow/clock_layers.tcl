# Clock-layer report: wire of each clock net above the leaf level, by layer
source [file dirname [info script]]/backend.tcl

set stage [expr {[info exists ::env(CLOCK_LAYERS_STAGE)] ? $::env(CLOCK_LAYERS_STAGE) : "6_final"}]
load_stage $stage
read_corners
set ::clock_tree_built 1
read_constraints

set trunk_layers {M6 M7}
set leaf_layers {M2 M3 M4 M5}
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
# The router lands a trunk on each buffer pin through a via stack and, where the stack
# can't stand right above the pin, a short jog on M4 or M5. A wire off the allowed layers
# counts as pin access while it is at most 5 um long and one of its ends lies within
# 5 um of a pin of the net. (Until this rule had a length cap, a straight M4 wire of
# 87 um from one pin of the net to another passed as pin access in the self-test's case.)
set access 5.0

proc add_length {name layer length} {
  upvar $name lengths
  set sum [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
  dict set lengths $layer [expr {$sum + $length}]
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

proc near_pin {x y boxes} {
  set reach [dbu $::access]
  foreach box $boxes {
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$dx <= $reach && $dy <= $reach} {
      return 1
    }
  }
  return 0
}

# Wire of a net: {layer um ...} for all of it, and the part beyond pin access that lies
# off the allowed layers
proc wire_lengths {net allowed} {
  set total [dict create]
  set outside [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set boxes [pin_boxes $net]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set length [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        add_length total $layer $length
        if {$layer ni $allowed && !($length <= $::access && ([near_pin $x0 $y0 $boxes] || [near_pin $x1 $y1 $boxes]))} {
          add_length outside $layer $length
        }
      }
      set previous $point
    }
  }
  return [list $total $outside]
}

proc table_row {name lengths} {
  set row [format "%-40s" $name]
  set sum 0.0
  foreach layer $::layers {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    append row [format " %8.1f" $length]
    set sum [expr {$sum + $length}]
  }
  return [format "%s %9.1f" $row $sum]
}

set trunks [clock_nets_above_leaf]
set leaves {}
foreach net [sta::find_all_clk_nets] {
  if {$net ni $trunks} {
    lappend leaves $net
  }
}

set lines {}
lappend lines "# clock nets above the leaf level in [file join $flow_dir $stage.odb], wire in um"
lappend lines "[format %-40s net][join [lmap layer $layers {format { %8s} $layer}] {}] [format %9s total]"
set failures {}
set trunk_total [dict create]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  set result [wire_lengths $net $trunk_layers]
  if {$result eq ""} {
    lappend failures "[$net getName] has no routed wire"
    continue
  }
  lassign $result total outside
  lappend lines [table_row [$net getName] $total]
  dict for {layer length} $total {
    add_length trunk_total $layer $length
  }
  dict for {layer length} $outside {
    lappend failures [format "%s has %.2f um on %s beyond pin access" [$net getName] $length $layer]
  }
}
lappend lines [table_row "all [llength $trunks] nets" $trunk_total]

set leaf_total [dict create]
set leaf_outside [dict create]
foreach net $leaves {
  set result [wire_lengths $net $leaf_layers]
  if {$result eq ""} continue
  lassign $result total outside
  dict for {layer length} $total {
    add_length leaf_total $layer $length
  }
  dict for {layer length} $outside {
    add_length leaf_outside $layer $length
  }
}
lappend lines ""
lappend lines "# leaf clock nets, wire in um"
lappend lines [table_row "all [llength $leaves] nets" $leaf_total]
lappend lines [table_row "beyond pin access off M2 to M5" $leaf_outside]

# Clock transition on the extracted wires
# OpenSTA holds a clock-path slew limit only on ideal clocks, so the 60 ps on the built
# tree is measured here, at every clock pin and at both corners.
set transition_limit 60.0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $flow_dir clock_layers_$stage.spef]
write_spef $spef
foreach corner {WC BC} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
update_timing
lappend lines ""
lappend lines "# clock transition on extracted wires, limit $transition_limit ps"
foreach scene {WC BC} label {SS FF} {
  set worst 0.0
  set where ""
  set pins 0
  set over 0
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [pin_slew [pin_of $iterm] $scene]
      incr pins
      if {$slew > $transition_limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name [pin_of $iterm]]
      }
    }
  }
  if {!$pins} {
    lappend failures "no clock pin found at $label"
  }
  lappend lines [format "%s: worst %.1f ps at %s, %d of %d clock pins over the limit" $label $worst $where $over $pins]
  if {$over} {
    lappend failures [format "clock transition %.1f ps at %s at %s, %d pins over %.0f ps" $worst $where $label $over $transition_limit]
  }
}

lappend lines ""
if {[llength $failures]} {
  lappend lines "# [llength $failures] faults: clock nets above the leaf level off M6 and M7, or clock transition"
  lappend lines {*}$failures
} else {
  lappend lines "# every clock net above the leaf level stays on M6 and M7 beyond pin access, and every clock pin is within the transition limit"
}

set report [file join $report_dir clock_layers_$stage.rpt]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines end-[expr {min(10, [llength $failures])}] end] \n]
if {[llength $failures]} {
  error "flow: [llength $failures] clock faults, see $report"
}
puts "flow: clock layers and transition clean, see $report"
