# End-of-life derates and the clock transition limit, measured on a netlist for every mode and corner role
# usage: [DERATE_NETLIST=X.v] [DERATE_SDC="A.sdc B.sdc"] openroad -no_init -no_splash -exit scripts/check_derates.tcl
# (sta -no_init -no_splash -exit works too)

package require json

cd [file normalize [file join [file dirname [info script]] ..]]

set roles {slow fast}
set expected {
  slow {data_late 1.11 clock_late 1.11 data_early 0.95 clock_early 0.95
        net_late 1.05 net_early 0.95 regfile_late 1.16 regfile_early 0.90}
  fast {data_late 1.05 clock_late 1.09 data_early 0.95 clock_early 0.95
        net_late 1.05 net_early 0.95 regfile_late 1.10 regfile_early 0.90}
}
set ratio_tolerance 0.0005
set clock_transition 60.0
# OpenSTA applies a clock-path slew limit only to ideal clocks, so on the built tree the
# 60 ps stands as the SDC's figure here, and the clock-layer report measures the clock
# transition on the final layout at each corner.
set items [concat [dict keys [dict get $expected slow]] clock_transition_sdc]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set netlist [expr {[info exists ::env(DERATE_NETLIST)] ? $::env(DERATE_NETLIST) : "build/flow/1_synth.v"}]
set channel [open design.json]
set top [dict get [json::json2dict [read $channel]] top]
close $channel
set vts [expr {[info exists ::env(QRB_VT)] ? $::env(QRB_VT) : "LVT SLVT"}]

# Sign-off configuration
# The modes and the register file view are taken from the sign-off file, so that we
# read what the sign-off command reads.
proc config_entries {key} {
  set found {}
  set section ""
  set channel [open signoff/qrb.toml]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*\[\[?([^\]]+)\]\]?} $line -> name]} {
      set section $name
    } elseif {[regexp "^\\s*$key\\s*=\\s*(.*)\$" $line -> value]} {
      lappend found $section [regexp -all -inline {"[^"]*"} $value]
    }
  }
  close $channel
  return $found
}

proc macro_entry {key} {
  foreach {section values} [config_entries $key] {
    if {$section eq "macro"} {
      return [string map [list {$FLOW_HOME} $::env(FLOW_HOME)] [string trim [lindex $values 0] \"]]
    }
  }
  return ""
}

set macro_master [macro_entry name]
set macro_lib [macro_entry lib]
set macro_lef [macro_entry lef]

proc report_item {name passed text} {
  puts [format "derates %-40s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $text]
}

# Path reports
# Every point of a report becomes {pin edge time cell}, split into the launch side up
# to the data arrival and the capture clock after it.
proc report_paths {args} {
  sta::redirect_string_begin
  set failed [catch {report_checks {*}$args -format full_clock_expanded -fields {input_pins} -digits 4} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_checks $args: $message"
  }
  set paths {}
  set starts {}
  foreach match [regexp -all -inline -indices {Startpoint: } $text] {
    lappend starts [lindex $match 0]
  }
  if {![llength $starts]} {
    return {}
  }
  lappend starts [string length $text]
  foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    lappend paths [parse_path [string range $text $start [expr {$end - 1}]]]
  }
  return $paths
}

proc parse_path {text} {
  regexp {Startpoint: (\S+)} $text -> start
  set launch {}
  set capture {}
  set side launch
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set side capture
    } elseif {[string match "*data required time*" $line]} {
      break
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line -> time edge pin cell]} {
      lappend $side [list $pin $edge $time $cell]
    }
  }
  return [dict create start $start end [lindex $launch end 0] launch $launch capture $capture]
}

proc instance_of {point} {
  lassign $point pin edge time cell
  if {$cell in {in out}} {
    return ""
  }
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

# Arcs as {kind type from to cell delay}. On the launch side the arcs up to the start
# register's clock pin are clock arcs, its clock-to-output arc is the launch arc and the
# rest are data. A hop out of a port carries the port's driving cell, so it is skipped.
proc path_arcs {path} {
  set arcs {}
  set points [dict get $path launch]
  set clock_end -1
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {[instance_of [lindex $points $index]] eq [dict get $path start]} {
      set clock_end $index
      break
    }
  }
  foreach side {launch capture} {
    set points [dict get $path $side]
    for {set index 1} {$index < [llength $points]} {incr index} {
      set from [lindex $points [expr {$index - 1}]]
      set to [lindex $points $index]
      set from_instance [instance_of $from]
      if {$from_instance eq ""} continue
      set type [expr {$from_instance eq [instance_of $to] ? "cell" : "net"}]
      if {$side eq "capture" || $index <= $clock_end} {
        set kind clock
      } elseif {$index == $clock_end + 1} {
        set kind launch
      } else {
        set kind data
      }
      lappend arcs [list $kind $type [lrange $from 0 1] [lrange $to 0 1] [lindex $to 3] \
        [expr {[lindex $to 2] - [lindex $from 2]}]]
    }
  }
  return $arcs
}

# The largest arc of one kind and type, optionally of one cell only or of any other
proc largest_arc {path kind type {cell ""} {exclude ""}} {
  set best {}
  foreach arc [path_arcs $path] {
    lassign $arc arc_kind arc_type from to arc_cell delay
    if {$arc_kind ne $kind || $arc_type ne $type} continue
    if {$cell ne "" && $arc_cell ne $cell} continue
    if {$exclude ne "" && $arc_cell eq $exclude} continue
    if {$best eq "" || $delay > [lindex $best 5]} {
      set best $arc
    }
  }
  return $best
}

# The same path again, pinned point by point so that a changed derate cannot pick
# another path or the other edge.
proc pinned_path {path min_max} {
  set launch [dict get $path launch]
  set start ""
  set through {}
  set started 0
  foreach point [lrange $launch 0 end-1] {
    lassign $point pin edge
    set word [expr {$edge eq "^" ? "rise" : "fall"}]
    if {[instance_of $point] eq [dict get $path start] && !$started} {
      set start [list -${word}_from [pin_or_port $pin]]
      set started 1
    } elseif {$started} {
      lappend through -${word}_through [pin_or_port $pin]
    }
  }
  if {$start eq ""} {
    error "no register start on the path to [dict get $path end]"
  }
  lassign [lindex $launch end] pin edge
  set end [list -[expr {$edge eq "^" ? "rise" : "fall"}]_to [pin_or_port $pin]]
  set paths [report_paths -path_delay $min_max {*}$start {*}$through {*}$end]
  if {![llength $paths]} {
    error "the pinned path to $pin is not found"
  }
  return [lindex $paths 0]
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports $name]
  }
  return $found
}

proc arc_in {path arc} {
  foreach other [path_arcs $path] {
    if {[lrange $other 0 3] eq [lrange $arc 0 3]} {
      return $other
    }
  }
  error "arc [lindex $arc 2] to [lindex $arc 3] is not on the path without derates"
}

proc arc_name {arc} {
  lassign $arc kind type from to cell
  return "[join $from {}] to [join $to {}] ($cell)"
}

# Register paths
# A register that feeds another through exactly one gate, found by walking back from
# the data pins. The worst paths of the whole design mostly start at ports, and a -from
# list of every register makes the search very slow. Both registers must be clocked in
# the mode, which rules out those behind a gate whose test enable is held high.
proc register_pairs {limit} {
  sta::worst_slack_cmd max
  set registers {}
  foreach clock_pin [all_registers -clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $clock_pin]] [get_full_name $clock_pin]
  }
  set pairs {}
  foreach data_pin [all_registers -edge_triggered -data_pins] {
    set sink [get_cells -of_objects $data_pin]
    if {[get_property $sink ref_name] eq $::macro_master} continue
    if {![dict exists $registers [get_full_name $sink]]} continue
    if {![llength [clock_arrivals [dict get $registers [get_full_name $sink]] rise max]]} continue
    lassign [driver $data_pin] gate
    if {$gate eq "" || [dict exists $registers [get_full_name $gate]]} continue
    foreach input [get_pins -of_objects $gate -filter "direction == input"] {
      lassign [driver $input] source output
      if {$source eq "" || ![dict exists $registers [get_full_name $source]]} continue
      if {[get_property $source ref_name] eq $::macro_master || ![arrives $output]} continue
      lappend pairs [list $source $input $data_pin]
      break
    }
    if {[llength $pairs] >= $limit} break
  }
  return $pairs
}

# {instance pin} of the single driver of a pin's net
proc driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set output [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $output] != 1} {
    return {}
  }
  return [list [get_cells -of_objects $output] [get_full_name $output]]
}

proc arrives {pin} {
  set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator rise max]
  set found [$paths has_next]
  $paths finish
  return $found
}

proc register_paths {} {
  foreach pair [register_pairs 5] {
    lassign $pair source input data_pin
    set setup [lindex [report_paths -path_delay max -from $source -through $input -to $data_pin] 0]
    set hold [lindex [report_paths -path_delay min -from $source -through $input -to $data_pin] 0]
    if {$setup ne "" && $hold ne ""} {
      return [list $setup $hold]
    }
  }
  error "no clocked register feeds another through a single gate"
}

# Clock cells
# Before clock tree synthesis the only cells on the clock are the clock gates. We read
# the clock arrival on either side of one, which also works where no register behind
# it is clocked (a gate whose test enable is held high passes only the falling edge).
proc clock_cells {limit} {
  set cells {}
  set seen {}
  foreach clock_pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach output [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set instance [get_cells -of_objects $output]
      if {[get_property $instance ref_name] eq $::macro_master} continue
      foreach input [get_pins -of_objects $instance -filter "direction == input"] {
        set input [get_full_name $input]
        if {[llength [clock_arrivals $input rise max]] || [llength [clock_arrivals $input fall max]]} {
          lappend cells [list $input [get_full_name $output] [get_property $instance ref_name]]
          break
        }
      }
    }
    if {[llength $cells] >= $limit} break
  }
  return $cells
}

proc clock_arrivals {pin rf min_max} {
  set arrivals {}
  set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator $rf $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\(clock (?:prop|ideal)\)} [$path tag]]} {
      lappend arrivals [$path arrival]
    }
  }
  $paths finish
  return $arrivals
}

# {delay edge} across a clock cell in the session's time unit, late (max) or early (min)
proc clock_cell_delay {cell min_max} {
  lassign $cell input output
  sta::worst_slack_cmd max
  foreach rf {rise fall} {
    set before [clock_arrivals $input $rf $min_max]
    set after [clock_arrivals $output $rf $min_max]
    if {[llength $before] && [llength $after]} {
      set delay [expr {[tcl::mathfunc::$min_max {*}$after] - [tcl::mathfunc::$min_max {*}$before]}]
      return [list [sta::time_sta_ui $delay] $rf]
    }
  }
  return {}
}

# Wires on the data path
# The synthesized netlist has no parasitics, so every net is 0 ps. A small pi model on
# each data net of the path gives the net derate a delay to act on. The delay
# calculator ignores it on some drivers, so we load them all and measure the largest.
proc load_nets {path} {
  set count 0
  foreach arc [path_arcs $path] {
    lassign $arc kind type from
    if {$kind ne "data" || $type ne "net"} continue
    set driver [lindex $from 0]
    sta::set_pi_model $driver [sta::capacitance_sta_ui 0.5e-15] [sta::resistance_sta_ui 100.0] \
      [sta::capacitance_sta_ui 0.5e-15]
    # A driver with a load left out counts as unannotated, and its wire stays at 0 ps
    set net [get_nets -of_objects [get_pins $driver]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      sta::set_elmore $driver [get_full_name $load] [sta::time_sta_ui 10e-12]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      sta::set_elmore $driver [get_full_name $port] [sta::time_sta_ui 10e-12]
    }
    incr count
  }
  if {!$count} {
    error "no data net on the path to [dict get $path end]"
  }
}

# Clock transition
proc sdc_clock_limits {} {
  close [file tempfile file /tmp/check_derates.sdc]
  write_sdc $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  set limits {}
  foreach {-> path value clock} [regexp -all -inline -line \
      {^set_max_transition((?: -clock_path| -data_path| -rise| -fall)*) ([0-9.]+) \[get_clocks \{?([^\}\]]+)\}?\]} $text] {
    if {[string match *-data_path* $path]} continue
    dict lappend limits $clock $value
  }
  return $limits
}

# One mode and role, in a session of its own
proc measure {sdc role} {
  set mode [file rootname [file tail $sdc]]
  set case $mode/$role
  set corner [dict get {slow SS fast FF} $role]

  catch {sta::suppress_msg 1212}
  if {[info commands ord::get_db] ne ""} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag {L SL R} {
      read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $::macro_lef
  }
  foreach vt $::vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      if {![llength $files]} {
        error "no $group $vt $corner Liberty in $::lib_dir"
      }
      foreach file $files {
        read_liberty $file
      }
    }
  }
  read_liberty [glob $::lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
  read_liberty $::macro_lib
  read_verilog $::netlist
  link_design $::top

  set ::env(SIGNOFF_ROLE) $role
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # A mode that holds scan_en leaves the clock gates' outputs untimed in OpenSTA, so
  # the enable is freed here. The derates do not depend on it.
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
  }

  # Paths with the derates
  lassign [register_paths] setup hold
  set macros [get_cells -hierarchical -filter "ref_name == $::macro_master" *]
  if {![llength $macros]} {
    error "no $::macro_master instance in $::netlist"
  }
  set macro_setup [lindex [report_paths -path_delay max -from $macros] 0]
  set macro_hold [lindex [report_paths -path_delay min -from $macros] 0]
  load_nets $setup
  load_nets $hold
  # Parasitics set by hand do not mark the delays stale
  sta::delays_invalid

  # Each path is pinned once with the derates and once without
  set pinned {}
  foreach {name path} [list setup $setup hold $hold macro_setup $macro_setup macro_hold $macro_hold] {
    if {$path ne ""} {
      dict set pinned $name [pinned_path $path [expr {[string match *setup $name] ? "max" : "min"}]]
    }
  }
  set chosen {}
  foreach {name path kind type cell exclude} [list \
      data_late setup data cell "" $::macro_master \
      net_late setup data net "" "" \
      data_early hold data cell "" $::macro_master \
      net_early hold data net "" "" \
      regfile_late macro_setup launch cell $::macro_master "" \
      regfile_early macro_hold launch cell $::macro_master ""] {
    if {![dict exists $pinned $path]} {
      report_item $case/$name 0 "no timed path from any $::macro_master in this mode"
      continue
    }
    set arc [largest_arc [dict get $pinned $path] $kind $type $cell $exclude]
    if {$arc eq ""} {
      report_item $case/$name 0 "no $kind $type arc on the path to [dict get $pinned $path end]"
      continue
    }
    dict set chosen $name [list $path $arc]
  }
  set cells [clock_cells 20]
  set clock_cell [lindex $cells 0]
  set clock_delays {}
  foreach {name min_max} {clock_late max clock_early min} {
    if {$clock_cell eq ""} {
      report_item $case/$name 0 "no cell on the clock network"
      continue
    }
    set measured [clock_cell_delay $clock_cell $min_max]
    if {$measured eq ""} {
      report_item $case/$name 0 "no clock arrival across [lindex $clock_cell 0] to [lindex $clock_cell 1]"
      continue
    }
    dict set clock_delays $name [list $min_max {*}$measured]
  }

  # The same arcs with every derate at 1.0
  unset_timing_derate
  set plain_paths {}
  dict for {name path} $pinned {
    if {[catch {pinned_path $path [expr {[string match *setup $name] ? "max" : "min"}]} plain]} {
      set plain ""
    }
    dict set plain_paths $name $plain
  }
  dict for {name record} $chosen {
    lassign $record path arc
    set want [dict get $::expected $role $name]
    if {[dict get $plain_paths $path] eq ""} {
      report_item $case/$name 0 "the path to [dict get $pinned $path end] is not found without derates"
      continue
    }
    if {[catch {arc_in [dict get $plain_paths $path] $arc} plain]} {
      report_item $case/$name 0 $plain
      continue
    }
    set base [lindex $plain 5]
    if {$base <= 0.0} {
      report_item $case/$name 0 "[arc_name $arc] has no delay to derate"
      continue
    }
    set ratio [expr {[lindex $arc 5] / $base}]
    report_item $case/$name [expr {abs($ratio - $want) <= $::ratio_tolerance}] [format \
      "%.4f (%.4f / %.4f ps, %s), want %.2f" $ratio [lindex $arc 5] $base [arc_name $arc] $want]
  }

  dict for {name record} $clock_delays {
    lassign $record min_max derated rf
    lassign $clock_cell input output cell
    set want [dict get $::expected $role $name]
    lassign [clock_cell_delay $clock_cell $min_max] base
    if {$base eq "" || $base <= 0.0} {
      report_item $case/$name 0 "$input to $output has no clock delay without derates"
      continue
    }
    set ratio [expr {$derated / $base}]
    report_item $case/$name [expr {abs($ratio - $want) <= $::ratio_tolerance}] [format \
      "%.4f (%.4f / %.4f ps, %s to %s %s, %s), want %.2f" $ratio $derated $base $input $output $rf $cell $want]
  }

  # Clock transition limit, as held by the timer
  set held [sdc_clock_limits]
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    set values [expr {[dict exists $held $clock] ? [dict get $held $clock] : {}}]
    set tightest [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
    report_item $case/clock_transition_sdc [expr {$tightest ne "" && $tightest <= $::clock_transition + 0.005}] \
      [expr {$tightest eq "" ? "no clock-path limit on $clock" : "$tightest ps on the clock path of $clock"}]
  }
}

if {[info exists ::env(DERATE_CASE)]} {
  lassign $::env(DERATE_CASE) sdc role
  if {[catch {measure $sdc $role} message]} {
    report_item [file rootname [file tail $sdc]]/$role/session 0 [lindex [split $message \n] 0]
    exit 1
  }
  exit 0
}

# Each mode and role in its own session
# The derates are global in OpenSTA and the SDC can't be unread, so every case starts
# from a fresh timer.
set failed 0
set checked 0
proc verdict_line {name passed text} {
  incr ::checked
  if {!$passed} {
    incr ::failed
  }
  report_item $name $passed $text
}

proc finish {} {
  set verdict [expr {$::checked && !$::failed ? "PASS" : "FAIL"}]
  puts "derates $verdict ($::failed of $::checked items failed)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[info exists ::env(DERATE_SDC)]} {
  set sdcs $::env(DERATE_SDC)
} else {
  set sdcs {}
  foreach {section values} [config_entries sdc] {
    if {$section eq "mode"} {
      foreach value $values {
        lappend sdcs [string trim $value \"]
      }
    }
  }
}
set inputs [list netlist $netlist register_file_liberty $macro_lib register_file_lef $macro_lef]
foreach sdc $sdcs {
  lappend inputs sdc $sdc
}
foreach {name path} $inputs {
  if {$path eq "" || ![file isfile $path]} {
    verdict_line setup/$name 0 "[expr {$path eq "" ? "not named" : $path}] not found"
  }
}
if {![llength $sdcs]} {
  verdict_line setup/sdc 0 "no mode SDC named in signoff/qrb.toml"
}
if {$failed} {
  finish
}
puts "derates: netlist $netlist, modes [join $sdcs {, }]"

# Cases run side by side, DERATE_JOBS at a time (2 unless set)
set cases {}
foreach sdc $sdcs {
  foreach role $roles {
    lappend cases [list $sdc $role]
  }
}
set jobs [expr {[info exists ::env(DERATE_JOBS)] ? $::env(DERATE_JOBS) : 2}]
for {set first 0} {$first < [llength $cases]} {incr first $jobs} {
  set batch [lrange $cases $first [expr {$first + $jobs - 1}]]
  set pipes {}
  foreach case $batch {
    set ::env(DERATE_CASE) $case
    lappend pipes [open |[list [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1] r]
  }
  foreach case $batch pipe $pipes {
    set output [read $pipe]
    catch {close $pipe}
    set name [file rootname [file tail [lindex $case 0]]]/[lindex $case 1]
    set seen {}
    foreach text [split $output \n] {
      if {[regexp {^derates (\S+)\s+(PASS|FAIL)  (.*)$} $text -> item result figures]} {
        verdict_line $item [expr {$result eq "PASS"}] $figures
        lappend seen [lindex [split $item /] end]
      }
    }
    foreach item $::items {
      if {$item ni $seen} {
        verdict_line $name/$item 0 "not measured"
      }
    }
  }
}
unset ::env(DERATE_CASE)
finish
