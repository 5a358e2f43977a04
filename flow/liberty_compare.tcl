# Port timing of the Liberty view against flat timing of the routed block, one corner
# and one side (COMPARE flat or model) a session. Both sides see the same clock, port
# delays of 0 against the clk pin, no port driver, a 20 ps input edge and 5 fF loads,
# so the worst setup and hold slack of each port differ only by the model.
source [file dirname [info script]]/common.tcl

set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set side $::env(COMPARE)
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set out [file join $views_dir liberty_compare_${side}_$corner.csv]
file delete $out

# One corner of the kit
source $::platform_dir/liberty_suppressions.tcl
proc read_kit {} {
  foreach vt $::flow_vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_$::corner\_nldm_*.lib*] {
        read_liberty $file
      }
    }
  }
  read_liberty $::lib_dir/$::macro_master.lib
}

switch $side {
  flat {
    load_stage 6_final
    read_kit
    read_spef [file join $views_dir qrb_$corner.spef]
  }
  model {
    # The model in a top of its own, one port for each of its pins. Directions come
    # from the abstract, since the Liberty port has no direction query in Tcl.
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef [file join $views_dir qrb.lef]
    set master [[ord::get_db] findMaster qrb]
    read_liberty [file join $views_dir qrb_$corner.lib]
    set cell [sta::find_liberty_cell qrb]
    set ports {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      set bits {}
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [[$members next] bus_name]
        }
        $members finish
      } else {
        set bits [list [$port bus_name]]
      }
      set mterm [$master findMTerm [lindex $bits 0]]
      if {$mterm eq "NULL"} {
        error "liberty_compare: [lindex $bits 0] is not a pin of the abstract"
      }
      set direction [string tolower [$mterm getIoType]]
      if {$direction ni {input output}} continue
      if {[$port is_bus]} {
        set indices [lmap bit $bits {regsub {^.*\[(\d+)\]$} $bit {\1}}]
        set base [regsub {\[\d+\]$} [lindex $bits 0] {}]
        lappend ports "$direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base"
      } else {
        set base [lindex $bits 0]
        lappend ports "$direction $base"
      }
      lappend connections ".$base\($base\)"
    }
    $iterator finish
    set top [file join $views_dir liberty_compare_top.v]
    set channel [open $top w]
    puts $channel "module qrb_top ([join [lmap port $ports {lindex $port end}] {, }]);"
    foreach port $ports {
      puts $channel "  $port;"
    }
    puts $channel "  qrb u_qrb ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $top
    link_design qrb_top
  }
  default {
    error "liberty_compare: COMPARE must be flat or model, not $side"
  }
}

# Shared constraints
set_units -time ps -capacitance fF
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [get_ports -filter "direction == output"]
set_input_transition 20 $inputs
set_load 5 [get_ports *]
# The views are of the func mode, whose SDC holds scan_en at 0, so the model holds no
# arc from it: the flat side holds it too.
set_case_analysis 0 [get_ports scan_en]
if {$side eq "flat"} {
  set_propagated_clock [all_clocks]
  source constraints/derate.sdc
}

# Worst slack of each port
proc port_slack {port side_of_path} {
  set direction [get_property $port direction]
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $from_to $port -path_delay $side_of_path -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set channel [open $out w]
puts $channel "port,direction,setup_slack_ps,hold_slack_ps"
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk VDD VSS}} continue
  puts $channel "$name,[get_property $port direction],[port_slack $port max],[port_slack $port min]"
  incr ports
}
close $channel
puts "liberty_compare: $ports ports of the $side side at $corner in $out"
