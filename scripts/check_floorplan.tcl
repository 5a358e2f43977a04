# Run: CHECK_DB=build/flow/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
# Holds a placed database to the floorplan and scan targets; exits 1 on any failure.

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
if {[info exists ::env(CHECK_DB)]} {
  set placed_db $::env(CHECK_DB)
} else {
  set placed_db ""
  foreach stage {3_place 3_2_scan} {
    if {[file exists $flow_dir/$stage.odb]} {
      set placed_db $flow_dir/$stage.odb
      break
    }
  }
}
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$flow_dir/2_6_pdn.odb"}]

set failures 0
proc result {name ok detail} {
  puts [format "%-16s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

foreach file [list $placed_db $floorplan_db] {
  if {$file eq "" || ![file exists $file]} {
    puts "check_floorplan: database '$file' not found"
    exit 1
  }
}

# Targets
set target_utilization 52.0
set utilization_tolerance 1.0
set placed_utilization_max 70.0
set aspect 1.5
set halo 2.0
set channel_min 22.0
set chains 16
set orientations {*u_cmdq*u_macro MY *u_bank0_mem*u_macro MY *u_bank1_mem*u_macro R0}

read_db $placed_db
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}
proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}}]
}

# Utilization at the floorplan, from its own database
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set start_block [[$floorplan getChip] getBlock]
set start_core [$start_block getCoreArea]
set start_area 0.0
foreach inst [$start_block getInsts] {
  if {![is_physical [$inst getMaster]]} {
    set start_area [expr {$start_area + [area_of [$inst getMaster]]}]
  }
}
set start_utilization [expr {100.0 * $start_area / ([um [$start_core dx]] * [um [$start_core dy]])}]
result utilization [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% at the floorplan (target %.0f%% within %.1f)" $start_utilization $target_utilization $utilization_tolerance]

# Utilization as placed
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set placed_area 0.0
foreach inst [$block getInsts] {
  if {![is_physical [$inst getMaster]]} {
    set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
  }
}
set placed_utilization [expr {100.0 * $placed_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
result placed_util [expr {$placed_utilization <= $placed_utilization_max}] \
  [format "%.1f%% after repair (at most %.0f%%)" $placed_utilization $placed_utilization_max]

# Outline
# The die is the block's outline in its LEF and GDS, so the ratio is held on it. The
# core keeps 1.5 as well, and neither may change after the floorplan.
set die [$block getDieArea]
set start_die [$start_block getDieArea]
result outline [expr {[$die dy] * 2 == [$die dx] * 3 && [$start_die dx] == [$die dx] && [$start_die dy] == [$die dy]}] \
  [format "die %.3f x %.3f um, height/width %.6f (floorplan %.3f x %.3f um)" [um [$die dx]] [um [$die dy]] \
    [expr {double([$die dy]) / [$die dx]}] [um [$start_die dx]] [um [$start_die dy]]]
result core [expr {[$core dy] * 2 == [$core dx] * 3 && [$start_core dx] == [$core dx] && [$start_core dy] == [$core dy]}] \
  [format "core %.3f x %.3f um, height/width %.6f" [um [$core dx]] [um [$core dy]] [expr {double([$core dy]) / [$core dx]}]]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set wrong {}
foreach inst $macros {
  set expected ""
  foreach {pattern orientation} $orientations {
    if {[string match $pattern [$inst getName]]} {
      set expected $orientation
    }
  }
  if {$expected eq "" || [$inst getOrient] ne $expected || [$inst getPlacementStatus] ne "FIRM"} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus] (planned $expected FIRM)"
  }
}
result macros [expr {[llength $macros] == 10 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [lindex $wrong 0] : "[llength $macros] macros, command column and bank 0 MY, bank 1 R0, all FIRM"}]

# Command column abutted
set column {}
foreach inst $macros {
  if {[string match *u_cmdq* [$inst getName]]} {
    lappend column [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set column [lsort -integer -index 1 $column]
set abutted [expr {[llength $column] == 4}]
for {set i 1} {$i < [llength $column]} {incr i} {
  if {[lindex $column $i 0] != [lindex $column 0 0] || [lindex $column $i 1] != [lindex $column [expr {$i - 1}] 2]} {
    set abutted 0
  }
}
result command_column $abutted "four queue macros in one abutted column"

# Keep-outs
proc bank_box {pattern} {
  set x0 1e9
  set x1 -1e9
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      set x0 [expr {min($x0, [um [[$inst getBBox] xMin]])}]
      set x1 [expr {max($x1, [um [[$inst getBBox] xMax]])}]
    }
  }
  return [list $x0 $x1]
}
lassign [bank_box *u_bank0_mem*] bank0_x0 bank0_x1
lassign [bank_box *u_bank1_mem*] bank1_x0 bank1_x1
set channel [expr {$bank1_x0 - $bank0_x1}]
result channel [expr {$channel >= $channel_min}] [format "%.3f um between the banks (at least %.0f)" $channel $channel_min]

# Rows are cut around every halo; cells are judged once they are legalized, because
# global placement still lets some cells overlap a halo that legalization clears.
set row_faults 0
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [[$row getBBox] yMin] 1
}
set halo_boxes {}
set margin [expr {round($halo * $units) - 1}]
foreach macro $macros {
  set box [$macro getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$macro getName]]
}
proc in_halo {box} {
  foreach halo $::halo_boxes {
    lassign $halo x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return $name
    }
  }
  return ""
}
foreach row [$block getRows] {
  if {[in_halo [$row getBBox]] ne ""} {
    incr row_faults
  }
}
set intruders {}
set off_row 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {![dict exists $row_origins [[$inst getBBox] yMin]]} {
    incr off_row
  }
  set macro [in_halo [$inst getBBox]]
  if {$macro ne ""} {
    lappend intruders "[$inst getName] by $macro"
  }
}
if {$off_row} {
  result halos [expr {!$row_faults}] "$row_faults rows inside a halo; cells not judged, $off_row are off the rows (not legalized)"
} else {
  result halos [expr {!$row_faults && ![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside a halo, first [lindex $intruders 0]" : "$row_faults rows and no cell within $halo um of a macro"}]
}

# Pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set pin [lindex [$bterm getBPins] 0]
  set shape [lindex [$pin getBoxes] 0]
  return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] [[$shape getTechLayer] getName]]
}
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 <= $::die_x0} {
    return west
  }
  if {$x1 >= $::die_x1} {
    return east
  }
  if {$y0 <= $::die_y0} {
    return south
  }
  if {$y1 >= $::die_y1} {
    return north
  }
  return inside
}
set sides {axi* west d2d_* east cpl_* south sb_* south clk south rst_n south scan_* south ring_in* north ring_out* south}
set layers {west M4 east M4 north M5 south M5}
set misplaced {}
set south_centre [list [expr {$core_x0 + 0.25 * ($core_x1 - $core_x0)}] [expr {$core_x0 + 0.75 * ($core_x1 - $core_x0)}]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $name]
  set planned ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  if {$box eq "" || $planned eq ""} {
    lappend misplaced "$name has no pin or no planned edge"
    continue
  }
  set edge [edge_of $box]
  if {$edge ne $planned || [lindex $box 4] ne [dict get $layers $planned]} {
    lappend misplaced "$name on $edge [lindex $box 4] (planned $planned [dict get $layers $planned])"
  }
  if {$name in {clk rst_n scan_en} || [string match scan_* $name]} {
    if {[lindex $box 0] < [lindex $south_centre 0] || [lindex $box 2] > [lindex $south_centre 1]} {
      lappend misplaced "$name outside the south centre"
    }
  }
  if {[string match ring_* $name] && ([lindex $box 0] < $bank0_x0 || [lindex $box 2] > $bank1_x1)} {
    lappend misplaced "$name not over the data columns"
  }
}

# AXI order, port 0 northmost
for {set port 0} {$port < 3} {incr port} {
  set lowest 1e9
  set highest -1e9
  foreach bterm [$block getBTerms] {
    set box [pin_box [$bterm getName]]
    if {[string match axi${port}_* [$bterm getName]]} {
      set lowest [expr {min($lowest, [lindex $box 1])}]
    }
    if {[string match axi[expr {$port + 1}]_* [$bterm getName]]} {
      set highest [expr {max($highest, [lindex $box 3])}]
    }
  }
  if {$lowest <= $highest} {
    lappend misplaced "axi$port is not north of axi[expr {$port + 1}]"
  }
}
result pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] faults, first: [lindex $misplaced 0]" : "every port on its planned edge and layer, AXI 0 to 3 north to south"}]

# Ring bits one above the other
set ring_faults 0
set ring_bits 0
foreach bterm [$block getBTerms] {
  if {![regexp {^ring_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  incr ring_bits
  set in [pin_box ring_in\[$bit\]]
  set out [pin_box ring_out\[$bit\]]
  if {$out eq "" || [lindex $in 0] != [lindex $out 0] || [lindex $in 2] != [lindex $out 2]} {
    incr ring_faults
  }
}
result ring_pins [expr {$ring_bits == 288 && !$ring_faults}] "$ring_bits ring bits, $ring_faults with ring_out not below ring_in"

# Scan chains
# A chain is traced from scan_in through buffers to an SI pin, from that flop's QN to the
# next SI, and so on to scan_out. Repair buffers and port buffers are followed.
proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}
proc chain_targets {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found [list macro $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getId] 0
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend others [$inst getName]
  }
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {$ended eq ""} {
    set targets [chain_targets $net]
    set flop_targets [lsearch -all -inline -index 0 $targets flop]
    set port_targets [lsearch -all -inline -index 0 $targets port]
    if {[llength [lsearch -all -inline -index 0 $targets macro]]} {
      set ended "reaches a macro"
    } elseif {[llength $flop_targets] == 1 && ![llength $port_targets]} {
      set inst [lindex $flop_targets 0 1]
      if {![dict exists $flops [$inst getId]] || [dict get $flops [$inst getId]]} {
        set ended "revisits or leaves the scan flops at [$inst getName]"
        break
      }
      dict set flops [$inst getId] 1
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set ended "stops at [$inst getName]"
      }
    } elseif {![llength $flop_targets] && [llength $port_targets] == 1} {
      set ended [expr {[lindex $port_targets 0 1] eq "scan_out\[$chain\]" ? "ok" : "ends at [lindex $port_targets 0 1]"}]
    } else {
      set ended "forks or stops after $length flops"
    }
  }
  if {$ended ne "ok"} {
    lappend chain_faults "chain $chain $ended"
  }
  lappend lengths $length
}
set unchained 0
dict for {id visited} $flops {
  if {!$visited} {
    incr unchained
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set chains_ok [expr {![llength $chain_faults] && !$unchained && ![llength $others] && $longest - $shortest <= 1}]
result chains $chains_ok [format "%d chains of %d to %d flops, %d scan flops off every chain, %d registers without scan%s" \
  [llength $lengths] $shortest $longest $unchained [llength $others] \
  [expr {[llength $chain_faults] ? ", [lindex $chain_faults 0]" : ""}]]

# Routing layers
set tech [ord::get_db_tech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result signal_layers [expr {[$block getMinRoutingLayer] >= 1 && $max_layer eq "M7"}] "signals routed on $min_layer to $max_layer"

# Via stacks from M5 to M8 leave small landing pads on M6 and M7; a strap is longer.
set supply_layers {}
set supply_straps {}
set supply_pins {}
foreach net {VDD VSS} {
  set dbnet [$block findNet $net]
  foreach swire [$dbnet getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      dict incr supply_layers $layer
      if {$layer in {M6 M7} && max([$box getDX], [$box getDY]) > 2 * $units} {
        dict set supply_straps $layer 1
      }
    }
  }
  foreach bterm [$dbnet getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
set layers_ok [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] \
  && ![dict size $supply_straps] && [dict keys $supply_pins] eq "M9"}]
result supply_layers $layers_ok "supply wires on [lsort [dict keys $supply_layers]], straps on M6 or M7: [expr {[dict size $supply_straps] ? [dict keys $supply_straps] : "none"}], supply pins on [dict keys $supply_pins]"

if {$failures} {
  puts "check_floorplan: $failures check(s) failed on $placed_db"
  exit 1
}
puts "check_floorplan: all checks passed on $placed_db"
exit 0
