# Setup and hold from scan_en to the SE pin of every scan flop and clock gate, in the shift mode
# usage: SCAN_ENABLE_DB=X.odb [SCAN_ENABLE_CFG=signoff/qrb.toml] [SCAN_ENABLE_MODE=shift] openroad -no_init -no_splash -exit scripts/scan_enable.tcl

cd [file normalize [file join [file dirname [info script]] ..]]

set config [expr {[info exists ::env(SCAN_ENABLE_CFG)] ? $::env(SCAN_ENABLE_CFG) : "signoff/qrb.toml"}]
set mode [expr {[info exists ::env(SCAN_ENABLE_MODE)] ? $::env(SCAN_ENABLE_MODE) : "shift"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vts [expr {[info exists ::env(QRB_VT)] ? $::env(QRB_VT) : "LVT SLVT"}]

set failed 0
set checks 0
proc check {name passed text} {
  incr ::checks
  if {!$passed} {
    incr ::failed
  }
  puts [format "scan_enable %-12s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $text]
}

proc finish {} {
  set verdict [expr {$::checks && !$::failed ? "PASS" : "FAIL"}]
  puts "scan_enable $verdict ($::failed of $::checks checks failed)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Mode SDC, its variables and the register file view from the sign-off file
set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as source:
    config = tomllib.load(source)
modes = [entry for entry in config.get("mode", []) if entry.get("name") == sys.argv[2]]
if len(modes) != 1:
    sys.exit(f"{len(modes)} modes named {sys.argv[2]} in {sys.argv[1]}")
print("sdc", " ".join(modes[0].get("sdc", [])))
for name, value in modes[0].get("vars", {}).items():
    print("var", name, value)
for macro in config.get("macro", []):
    print("macro", macro["name"], macro["lib"])
}
if {[catch {exec python3 -c $reader $config $mode} answer]} {
  check setup 0 "$config: [lindex [split [string trim $answer] \n] end]"
  finish
}
set sdcs {}
set macro_libs {}
foreach line [split $answer \n] {
  switch [lindex $line 0] {
    sdc {
      set sdcs [lrange $line 1 end]
    }
    macro {
      lappend macro_libs [string map [list {$FLOW_HOME} $::env(FLOW_HOME)] [lindex $line 2]]
    }
    var {
      set ::[lindex $line 1] [lindex $line 2]
      set ::env([lindex $line 1]) [lindex $line 2]
    }
  }
}
if {![llength $sdcs]} {
  check setup 0 "$config names no SDC for mode $mode"
  finish
}

set database [expr {[info exists ::env(SCAN_ENABLE_DB)] ? $::env(SCAN_ENABLE_DB) : ""}]
foreach path [concat [list $database] $sdcs $macro_libs] {
  if {$path eq "" || ![file isfile $path]} {
    check setup 0 "[expr {$path eq "" ? "SCAN_ENABLE_DB is not set" : "$path not found"}]"
    finish
  }
}

# Scan flops and clock gates
# A scan flop has SE and SI, a clock gate SE and GCLK. Any other cell with an SE pin
# is counted apart and held to the same rule.
read_db $database
set block [ord::get_db_block]
set kinds {}
set counts {flop 0 gate 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SE] eq "NULL"} continue
  if {[$master findMTerm SI] ne "NULL"} {
    set kind flop
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    set kind gate
  } else {
    set kind other
  }
  # The database escapes brackets in instance names and the timer does not
  dict set kinds [string map {\\ ""} [$inst getName]] $kind
  dict incr counts $kind
}
check scan_flops [expr {[dict get $counts flop] > 0}] [format \
  "%d scan flops, %d clock gates and %d other cells with an SE pin in %s" \
  [dict get $counts flop] [dict get $counts gate] [dict get $counts other] $database]
if {![dict get $counts flop]} {
  finish
}

# Both corners, as sign-off times them
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach corner {slow fast} tag {SS FF} {
  foreach vt $vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib*]
  foreach file $macro_libs {
    read_liberty -corner $corner $file
  }
}

# The mode's SDC
# OpenSTA only warns about a name that matches nothing, so a warning fails the read.
# Sign-off reads one corner a session with its own derates, and here both corners take
# the slow ones, which moves slack but adds or removes no check. clock_tree_built stays
# unset, so the port delays count from the clock's edge as in the early run.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) slow
utl::teeStringBegin
set read_failed [catch {
  foreach sdc $sdcs {
    read_sdc $sdc
  }
} message]
set log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*WARNING STA-\d+.*$} $log]
if {$read_failed || [llength $warnings]} {
  check sdc 0 [expr {$read_failed ? $message : "[llength $warnings] warning(s), first: [lindex $warnings 0]"}]
  finish
}
check sdc 1 "[join $sdcs {, }] for mode $mode"

set scan_enable [get_ports -quiet scan_en]
if {![llength $scan_enable]} {
  check scan_en 0 "no port scan_en"
  finish
}

set enables {}
set enable_pins {}
foreach pin [get_pins -quiet */SE] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $kinds $instance]} {
    dict set enables [get_full_name $pin] [dict get $kinds $instance]
    lappend enable_pins $pin
  }
}
if {[dict size $enables] != [dict size $kinds]} {
  check setup 0 "the timer finds [dict size $enables] of the [dict size $kinds] SE pins of the database"
  finish
}

# Checks from scan_en
# Each SE pin must end a constrained setup and hold check from scan_en at both corners.
# A case-analysed or false-path scan_en leaves no such path.
set total [dict size $enables]
foreach corner {slow fast} {
  foreach {label delay} {setup max hold min} {
    set checked {}
    set worst ""
    foreach end [find_timing_paths -from $scan_enable -to $enable_pins -path_delay $delay \
        -corner $corner -group_path_count [expr {$total + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[$end is_unconstrained] || !([$end is_check] || [$end is_gated_clock])} continue
      set name [get_full_name [$end pin]]
      if {![dict exists $enables $name]} continue
      dict set checked $name 1
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set missing {}
    set found {flop 0 gate 0 other 0}
    dict for {name kind} $enables {
      if {[dict exists $checked $name]} {
        dict incr found $kind
      } else {
        lappend missing $name
      }
    }
    check $label/$corner [expr {![llength $missing]}] [format \
      "%d of %d scan flop, %d of %d clock gate and %d of %d other SE pins%s%s" \
      [dict get $found flop] [dict get $counts flop] [dict get $found gate] [dict get $counts gate] \
      [dict get $found other] [dict get $counts other] \
      [expr {$worst eq "" ? "" : [format ", worst slack %.1f ps (not judged)" $worst]}] \
      [expr {[llength $missing] ? ", [llength $missing] without a check, first [lindex $missing 0]" : ""}]]
  }
}

finish
