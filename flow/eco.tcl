# Timing ECO on the routed database
source [file dirname [info script]]/backend.tcl

load_stage 5_2_route
read_timing
foreach corner {WC BC} {
  read_spef -corner $corner [file join $flow_dir 5_2_route.spef]
}
report_stage 5_3_eco_initial

# Pins of every signal net, with their cells' masters and places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

layer_adjustments
# The global router keeps the routed database's nets as they are and routes again only
# those whose wires go below (-end_incremental).
global_route -start_incremental

# Slow clock edges on extracted wires
# The limit is 60 ps. A driver whose loads see more than 55 ps at SS steps up its size
# ladder, and a buffer already at the top gets a twin for its far half, as before global
# route. The gates of the AXI input registers drive their trunk wires at ICGx1 after the
# tree (133.7 ps at u_port0.u_ar_skid.spare_clk in run t9). A net whose driver moved or
# was split keeps its old parasitics until it is routed, so it is not judged again.
set upsizes {
  {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
}
# QRB_ECO_CLOCK_PASSES=0 leaves the clock nets as routed. The incremental global route of
# run t24's ECO gave up the trunk rule one clock net a round (GRT-0273) on the nets that
# these passes had changed.
set clock_passes 3
if {[info exists ::env(QRB_ECO_CLOCK_PASSES)] && $::env(QRB_ECO_CLOCK_PASSES) ne ""} {
  set clock_passes $::env(QRB_ECO_CLOCK_PASSES)
}
set split_nets [dict create]
for {set pass 0} {$pass < $clock_passes} {incr pass} {
  update_timing
  set resized 0
  set edges 0
  set moved 0
  foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [worst_load_slew $net WC] <= 55.0} continue
    set inst [$driver getInst]
    if {![regexp {^(.*)(_ASAP7_75t_S?L)$} [[$inst getMaster] getName] -> master flavour]} continue
    if {[dict exists $split_nets [$net getName]]} continue

    # A buffer placed away from all its loads moves to them, so that the trunk above it,
    # on M6 and M7 and twice as wide, carries the distance. Run t9 left a leaf buffer
    # 40 um east of its five registers, across bank 0 (162.8 ps).
    if {[is_buffer $inst]} {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [pin_centre $iterm] x y
          lappend xs $x
          lappend ys $y
        }
      }
      set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      if {[um [expr {abs([lindex $centre 0] - [lindex [pin_centre $driver] 0]) + \
                     abs([lindex $centre 1] - [lindex [pin_centre $driver] 1])}]] > 20.0} {
        $inst setLocation {*}$centre
        dict set split_nets [$net getName] 1
        incr moved
        continue
      }
    }

    set grown 0
    foreach ladder $upsizes {
      set index [lsearch -exact $ladder $master]
      if {$index >= 0 && $index < [llength $ladder] - 1} {
        replace_cell [$inst getName] [lindex $ladder [expr {$index + 1}]]$flavour
        set grown 1
        incr resized
      }
    }
    if {!$grown && [is_buffer $inst] && ![dict exists $split_nets [$net getName]]} {
      dict set split_nets [$net getName] 1
      set twin [split_driver $inst eco]
      if {$twin ne ""} {
        dict set split_nets [[[output_iterm $twin] getNet] getName] 1
        incr edges
      }
    }
  }
  puts "backend: clock edge pass $pass moved $moved buffers, upsized $resized drivers, split $edges"
  if {!$moved && !$resized && !$edges} break
}

# Repairs
# New and changed nets are estimated from placement until they are routed. Registers
# that capture late paths and launch early ones first get a later clock (useful_skew in
# backend.tcl): on run t28 the arbiter's candidate registers missed setup by up to
# 44 ps at the last global route and launched with 132 ps to spare.
# The resizer legalises each buffer that it inserts through the detailed placer, which
# divides by zero (pointOffMacro) until it has run once in the session; on the legal
# routed placement this pass moves nothing.
detailed_placement
useful_skew 2
repair_design -verbose
repair_timing -setup -repair_tns 100 -max_iterations 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement

# Every net whose pins changed, moved or were resized loses its wires, so that the
# router routes it afresh. The rest keep theirs.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "backend: $touched nets to route again"
# Only the touched nets get new guides, so the rest keep the route stage's.
global_route -end_incremental -congestion_report_file [file join $report_dir 5_3_congestion.rpt]

# The detailed router keeps no wire of a net that it does not route: with the guides of
# the untouched nets taken off, run t26's ECO routed the 735 nets clean and left every
# other net without its wire. So every signal net loses its wires here and is routed
# again along its guides, which the incremental global route kept for the untouched nets.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "backend: wires of $destroyed more nets taken off, the whole block routed along its guides"
save_stage 5_3_eco_grt

set drc_report [file join $report_dir 5_3_eco_drc.rpt]
set route_args [list -output_drc $drc_report -verbose 1]
if {[info exists ::env(QRB_DROUTE_END_ITER)] && $::env(QRB_DROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(QRB_DROUTE_END_ITER)
}

# The router can stop on a routed database with DRT-1231, a pin without an access point,
# on nets that the repairs did not touch. Those nets lose their wires too and the route
# runs again, at most three times; a stop that names no net of the block ends the stage.
proc eco_route {route_args} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set said [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error "flow: the ECO's detailed route stopped: $message"
    }
    # The error message names nothing, so the pins come from the router's own lines.
    set words [regexp -all -inline {[^\s,;:()]+} $message]
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $said] {
      lappend words $pin
    }
    set nets {}
    foreach word $words {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      error "flow: DRT-1231 names no net of the block: $message"
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "backend: DRT-1231 on [llength $nets] nets, [join [lmap net $nets {$net getName}] {, }]; routing them afresh"
  }
}

eco_route $route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  eco_route $route_args
}
check_antennas -report_file [file join $report_dir 5_3_antennas.rpt]
if {![design_is_routed -verbose]} {
  error "flow: unrouted nets after the ECO"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "backend: $violations routing violations after the ECO"
save_stage 5_3_eco

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $flow_dir 5_3_eco.spef]
foreach corner {WC BC} {
  read_spef -corner $corner [file join $flow_dir 5_3_eco.spef]
}
report_stage 5_3_eco
