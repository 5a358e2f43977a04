# Shared setup and reports of the stages after placement
source [file dirname [info script]]/common.tcl

set report_dir [file join $flow_dir reports]
file mkdir $report_dir

# Routing layers and clock wire
# Clock nets above the leaf level go on M6 and M7 only. The router and the parasitics
# estimate apply the clock range and the clock RC to those nets alone, so leaf nets keep
# the signal range and the signal RC. The clock estimate takes M5's figures, not M6's:
# the via stacks down to every buffer pin add about half again to the trunk's resistance,
# and the platform's own 51 ohm/um would overbuild the tree.
proc set_backend_layers {} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_wire_rc -clock -layer M5
}

# Corners, constraints and layers once the tree is built
# The SDC's port delays count from the mean clock arrival, so it must see the tree.
# Every later stage reads it afresh, because the database holds no constraints.
proc read_timing {} {
  read_corners
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_backend_layers
}

proc pin_of {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock nets above the leaf level
# As for the router, a clock net is a leaf when it reaches a register or macro clock pin.
proc clock_nets_above_leaf {} {
  set found {}
  foreach net [sta::find_all_clk_nets] {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [get_property [pin_of $iterm] is_register_clock]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend found $net
    }
  }
  return $found
}

proc scene_slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc scene_tns {scene side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}

# Late arrival of the clock's rising edge at a pin, in ps. The caller brings the timing
# up to date after any change (update_timing).
proc update_timing {} {
  sta::worst_slack_cmd max
}

proc clock_arrival {pin scene} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $scene && [string match "*clock prop*" [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

proc pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  return [$vertex slew_scenes_string rise [list [sta::find_scene $scene]] max 0 2]
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {rclk wclk} {
        lappend pins [sta::find_pin [$inst getName]/$name]
      }
    }
  }
  return $pins
}

# Insertion, spread and transition of the tree at one corner
proc clock_figures {scene} {
  update_timing
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set macro_arrivals {}
  foreach pin [macro_clock_pins] {
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend macro_arrivals $arrival
    }
  }
  set transition 0.0
  set worst ""
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      set slew [pin_slew [pin_of $iterm] $scene]
      if {$slew > $transition} {
        set transition $slew
        set worst [get_full_name [pin_of $iterm]]
      }
    }
  }
  set figures [dict create transition $transition worst $worst]
  if {[llength $arrivals]} {
    dict set figures min [tcl::mathfunc::min {*}$arrivals]
    dict set figures max [tcl::mathfunc::max {*}$arrivals]
    dict set figures mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  if {[llength $macro_arrivals]} {
    dict set figures macro_min [tcl::mathfunc::min {*}$macro_arrivals]
    dict set figures macro_max [tcl::mathfunc::max {*}$macro_arrivals]
  }
  return $figures
}

# Timing and clock reports of a stage
# Setup is judged at the slow corner and hold at the fast one, each with the SDC's derates.
proc report_stage {stage} {
  set prefix [file join $::report_dir $stage]

  report_checks -path_delay max -scenes WC -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup_ss.rpt
  report_checks -path_delay min -scenes BC -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${prefix}_hold_ff.rpt

  set clock_report ${prefix}_clock.rpt
  report_clock_skew -setup -scenes WC -digits 1 > $clock_report
  report_clock_skew -hold -scenes BC -digits 1 >> $clock_report
  report_clock_latency -scenes WC -digits 1 >> $clock_report
  report_clock_latency -scenes BC -digits 1 >> $clock_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

  set lines {}
  lappend lines [format "%-28s %10s %10s" figure SS FF]
  lappend lines [format "%-28s %10.1f %10.1f" "setup WNS (ps)" [scene_slack WC max] [scene_slack BC max]]
  lappend lines [format "%-28s %10.1f %10.1f" "setup TNS (ps)" [scene_tns WC max] [scene_tns BC max]]
  lappend lines [format "%-28s %10.1f %10.1f" "hold WNS (ps)" [scene_slack WC min] [scene_slack BC min]]
  lappend lines [format "%-28s %10.1f %10.1f" "hold TNS (ps)" [scene_tns WC min] [scene_tns BC min]]
  set slow [clock_figures WC]
  set fast [clock_figures BC]
  foreach {key label} {min "register clock min (ps)" max "register clock max (ps)" mean "register clock mean (ps)" \
                       macro_min "macro clock min (ps)" macro_max "macro clock max (ps)" transition "clock transition (ps)"} {
    if {[dict exists $slow $key]} {
      lappend lines [format "%-28s %10.1f %10.1f" $label [dict get $slow $key] [dict get $fast $key]]
    }
  }
  if {[dict exists $slow max]} {
    lappend lines [format "%-28s %10.1f %10.1f" "register clock spread (ps)" \
      [expr {[dict get $slow max] - [dict get $slow min]}] [expr {[dict get $fast max] - [dict get $fast min]}]]
  }
  lappend lines "worst clock transition at SS on [dict get $slow worst], at FF on [dict get $fast worst]"
  set summary [open ${prefix}_summary.rpt w]
  puts $summary [join $lines \n]
  close $summary
  foreach line $lines {
    puts "backend: $stage $line"
  }
}
