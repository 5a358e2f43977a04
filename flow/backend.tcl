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

# Clock tree procedures, shared by the tree and the later stages
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc worst_load_slew {net scene} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [pin_slew [pin_of $iterm] $scene])}]
    }
  }
  return $worst
}

# A buffer or clock gate at the top size whose loads still see a slow edge gets a twin on
# the same inputs, which takes the half of its loads on the far side of their median. Both stay at
# the same level of the tree, so the split moves little delay. A net is split once, since
# splits that went on into the parents spread the register clocks by 70 ps more, and only
# a net that drives no buffer is split: with the clock gates sized up, splits that climbed
# the tree strung five single-load BUFx24 twins between the port and the register roots
# (run t8).
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "flow: [$inst getName] has no output"
}

proc split_driver {inst {tag split}} {
  set block [ord::get_db_block]
  set output [output_iterm $inst]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_centre $iterm]]
    }
  }
  if {[llength $loads] < 2} {
    return ""
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]

  # A clock gate's twin shares its clock, enable and test enable
  incr ::split_count
  set prefix [expr {[is_buffer $inst] ? "clkbuf_$tag" : "clkgate_$tag"}]
  set twin [odb::dbInst_create $block [$inst getMaster] ${prefix}_$::split_count]
  set twin_net [odb::dbNet_create $block clknet_${tag}_$::split_count]
  $twin_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [output_iterm $twin] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED

  # The halves are cut by position, so a driver at one end of its loads can keep the
  # half that lies away from it. It then moves to that half.
  set near [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
  set near_x [expr {[tcl::mathop::+ {*}[lmap load $near {lindex $load 1}]] / [llength $near]}]
  set near_y [expr {[tcl::mathop::+ {*}[lmap load $near {lindex $load 2}]] / [llength $near]}]
  lassign [pin_centre $output] x y
  if {[um [expr {abs($near_x - $x) + abs($near_y - $y)}]] > 20.0} {
    $inst setLocation $near_x $near_y
  }
  return $twin
}
set split_count 0

# Layer capacity for global route, the same in the route and ECO stages
# The datapath runs west to east on M2 to M4 and the ring crosses on M5, so the lower
# layers keep a larger reserve for the detailed router. M6 keeps none: over the write
# buffer columns the macros block M2 and M4, so every net that crosses them west to
# east, the trunks of the window clocks among them, takes M6 there. With 0.2 on M6
# global route left 282 overflows, all over bank 0, while M6 was 22% used overall
# (run t9).
proc layer_adjustments {} {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M5 0.2
  set_global_routing_layer_adjustment M6 0.0
  set_global_routing_layer_adjustment M7 0.2
}

# Hot spots
# Hold repair puts its buffers beside the pins it serves. Where many such pins meet, a
# patch fills up: in run t19 the tree's hold repair took the cells within 13 um of the
# west edge and 23 um of the south edge, beside the axi3 W pins and u_port3's skid
# buffers, from 175.5 to 259.6 um2 of 299 um2, and the detailed router left 736 of its
# 780 markers there. Before each legalisation after a repair, the hold buffers in a bin
# of hot_bin um whose cells fill more than hot_limit of its free rows get padding on
# each side, enough together for the bin's excess, so that detailed_placement moves
# them out into the neighbouring bins. Only hold buffers are padded: padding every cell
# of such bins moved the arbiter's candidate paths and left setup at -111.6 ps after
# the tree's repair, against -0.8 ps without (run t21). The padding lasts only for the
# session.
set hot_limit 0.85
set hot_bin 10.0

proc spread_hot_spots {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set step [expr {round($::hot_bin * [$block getDbUnitsPerMicron])}]
  set nx [expr {int(ceil(double([$core dx]) / $step))}]
  set ny [expr {int(ceil(double([$core dy]) / $step))}]
  array set blocked {}
  array set used {}
  array set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set i0 [expr {max(0, ([$box xMin] - $x0) / $step)}]
      set i1 [expr {min($nx - 1, ([$box xMax] - $x0) / $step)}]
      set j0 [expr {max(0, ([$box yMin] - $y0) / $step)}]
      set j1 [expr {min($ny - 1, ([$box yMax] - $y0) / $step)}]
      for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
          set bx0 [expr {max($x0 + $i * $step, [$box xMin])}]
          set bx1 [expr {min($x0 + ($i + 1) * $step, [$box xMax])}]
          set by0 [expr {max($y0 + $j * $step, [$box yMin])}]
          set by1 [expr {min($y0 + ($j + 1) * $step, [$box yMax])}]
          if {$bx1 > $bx0 && $by1 > $by0} {
            set key $i,$j
            if {![info exists blocked($key)]} { set blocked($key) 0.0 }
            set blocked($key) [expr {$blocked($key) + double($bx1 - $bx0) * ($by1 - $by0)}]
          }
        }
      }
      continue
    }
    set i [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) / $step}]
    set j [expr {(([$box yMin] + [$box yMax]) / 2 - $y0) / $step}]
    if {$i < 0 || $j < 0 || $i >= $nx || $j >= $ny} continue
    set key $i,$j
    if {![info exists used($key)]} { set used($key) 0.0 }
    set used($key) [expr {$used($key) + double([$box getDX]) * [$box getDY]}]
    if {[$inst getPlacementStatus] eq "PLACED" && [string match hold* [$inst getName]]} {
      lappend members($key) $inst
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set bins 0
  set padded 0
  set hot {}
  set worst 0.0
  foreach key [array names used] {
    lassign [split $key ,] i j
    set bx1 [expr {min($x0 + ($i + 1) * $step, [$core xMax])}]
    set by1 [expr {min($y0 + ($j + 1) * $step, [$core yMax])}]
    set free [expr {double($bx1 - $x0 - $i * $step) * ($by1 - $y0 - $j * $step)}]
    if {[info exists blocked($key)]} {
      set free [expr {$free - $blocked($key)}]
    }
    if {$free < 0.25 * $step * $step} continue
    set fill [expr {$used($key) / $free}]
    set worst [expr {max($worst, $fill)}]
    if {$fill > $::hot_limit && [info exists members($key)]} {
      incr bins
      set excess [expr {($fill - $::hot_limit) * $free / ($site_width * $row_height)}]
      set pad [expr {min(3, max(1, round($excess / (2.0 * [llength $members($key)]))))}]
      lappend hot [list $fill [expr {$i * $::hot_bin}] [expr {$j * $::hot_bin}] $pad]
      foreach inst $members($key) {
        dpl::set_padding_inst $inst $pad $pad
        incr padded
      }
    }
  }
  puts [format "backend: hot spots: %d bins of %.0f um over %.0f%% (worst %.0f%%), %d cells padded" \
    $bins $::hot_bin [expr {100 * $::hot_limit}] [expr {100 * $worst}] $padded]
  foreach bin [lrange [lsort -real -decreasing -index 0 $hot] 0 4] {
    lassign $bin fill x y pad
    puts [format "backend: hot spot %.0f%% at core (%.0f, %.0f) um, %d sites a side" [expr {100 * $fill}] $x $y $pad]
  }
  return $bins
}

# Legalisation after a repair, with the hot spots spread
# A legalisation that fails with the padding is done again without it. Padding every
# cell of the bins over 75% left 65 cells beside the tag table unplaced (DPL-0036).
proc legalise {} {
  if {[spread_hot_spots] == 0} {
    detailed_placement
    return
  }
  if {[catch {detailed_placement} message]} {
    puts "backend: legalisation with hot spots padded failed ($message); again without padding"
    foreach inst [[ord::get_db_block] getInsts] {
      dpl::set_padding_inst $inst 0 0
    }
    detailed_placement
  }
}

# Useful skew
# A register that misses setup as the capturing end, while the paths that it launches
# and the hold paths into it have room, gets its clock later: its clock pins on one leaf
# net move behind a buffer of their own, placed at their centre. Each leaf keeps at least
# one register on its old net, so no clock net climbs above the leaf level (and under
# the trunk rule). A pass adds at most one buffer to a register's clock; the launch and
# hold room are judged afresh each pass. The delay of a BUFx4f at a leaf is about 25 ps
# at SS, so a register qualifies when it launches with that much more than it misses,
# plus the setup margin, and the hold slack at its data pin at FF exceeds 30 ps plus the
# hold margin. Its scan input is left to the hold repair that follows.
proc useful_skew {passes {setup_margin 20.0} {hold_room 30.0}} {
  set block [ord::get_db_block]
  set added_all 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    update_timing
    set groups [dict create]
    set judged 0
    # Path ends are read out first: a later search frees them.
    set failing {}
    foreach path [find_timing_paths -path_delay max -corner WC -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max 0] {
      lappend failing [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach entry $failing {
      lassign $entry pin_name slack
      set cell [get_cells -of_objects [get_pins $pin_name]]
      set inst [sta::sta_to_db_inst $cell]
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL" ||
          ![get_property [pin_of $clock] is_register_clock]} continue
      set need [expr {-$slack}]
      incr judged
      set launch [find_timing_paths -path_delay max -corner WC -from [pin_of $clock]]
      if {![llength $launch]} continue
      set launch_slack [get_property [lindex $launch 0] slack]
      if {$launch_slack < $need + 25.0 + $setup_margin} continue
      set data [$inst findITerm D]
      if {$data eq "NULL"} continue
      set hold [find_timing_paths -path_delay min -corner BC -to [pin_of $data]]
      if {[llength $hold] && [get_property [lindex $hold 0] slack] < $hold_room + 10.0} continue
      set net [$clock getNet]
      # a leaf net only, and one that keeps another register
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [get_property [pin_of $iterm] is_register_clock]} {
          incr registers
        }
      }
      if {$registers < 2} continue
      dict lappend groups [$net getName] $clock
    }
    set added 0
    dict for {name clocks} $groups {
      set net [$block findNet $name]
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [get_property [pin_of $iterm] is_register_clock]} {
          incr registers
        }
      }
      if {[llength $clocks] >= $registers} {
        set clocks [lrange $clocks 0 end-1]
      }
      if {![llength $clocks]} continue
      set xs [lmap iterm $clocks {lindex [pin_centre $iterm] 0}]
      set ys [lmap iterm $clocks {lindex [pin_centre $iterm] 1}]
      set x [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
      set y [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [lmap iterm $clocks {pin_of $iterm}] \
        -location [list $x $y] -buffer_name clkbuf_skew -net_name clknet_skew
      [[lindex $clocks 0] getNet] setSigType CLOCK
      incr added
      puts [format "backend: useful skew pass %d, %d registers of %s behind a buffer at (%.1f, %.1f)" \
        $pass [llength $clocks] $name $x $y]
    }
    puts "backend: useful skew pass $pass judged $judged failing endpoints, added $added buffers"
    incr added_all $added
    if {!$added} break
  }
  return $added_all
}
