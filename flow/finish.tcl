# Fill, final database, DEF and netlist, and the final reports
source [file dirname [info script]]/backend.tcl

# The ECO stage's database, or the detailed route's where make's FINISH_FROM names it
set finish_from 5_3_eco
if {[info exists ::env(QRB_FINISH_FROM)] && $::env(QRB_FINISH_FROM) ne ""} {
  set finish_from $::env(QRB_FINISH_FROM)
}
if {$finish_from ni {5_3_eco 5_2_route}} {
  error "flow: finish starts from 5_3_eco or 5_2_route, not $finish_from"
}
puts "flow: finish from $finish_from"
load_stage $finish_from

# Names
# Verilog forbids a net and an instance of one name in a module. The scan_en tree of
# resize.tcl before it named its nets apart (run t16) gave each net its buffer's name,
# so such a net is renamed here, before the netlist and the final extraction.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    set new_name [$net getName]_y
    if {[[ord::get_db_block] findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
      error "flow: net [$net getName] shares its name with an instance and cannot take $new_name"
    }
    incr renamed
  }
}
puts "flow: $renamed nets renamed apart from instances of the same name"

# Dead port drivers
# The RTL ties each scan_out low through a buffer, and the scan stitch of scan.tcl takes
# the port over for its chain after placement. The tie and its buffer are left driving a
# net that keeps the port's name and has no load. In the netlist that net and the port
# are one name, so the tie fought every chain's output: the scan shift of run t16 read
# X at each scan_out bit that should have been 1, and sign-off's structure check found
# 16 nets with drivers that can fight. A net that bears a port's name without being on
# that port, and has no load, goes with its driver and any tie cell behind it.
set block [ord::get_db_block]
set dead_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] || [$block findBTerm [$net getName]] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      error "flow: net [$net getName] bears a port's name, is not on that port, and has loads"
    }
  }
  lappend dead_nets $net
}
set dead_cells 0
foreach net $dead_nets {
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $inst
    incr dead_cells
    # A net that only a tie cell now drives goes with the tie
    foreach input $inputs {
      set left [$input getITerms]
      if {[llength [$input getBTerms]] || ![llength $left]} continue
      set ties [lmap iterm $left {
        expr {[string match TIE* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
      }]
      if {[llength $ties] == [llength $left]} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
          incr dead_cells
        }
        odb::dbNet_destroy $input
      }
    }
  }
  odb::dbNet_destroy $net
}
puts "flow: [llength $dead_nets] dead nets named as ports removed with $dead_cells cells"

# Fill
# Every free site gets a filler or a decap, so that the wells and rails run unbroken.
# The filler takes the threshold flavour of its neighbours, so both flavours that repair
# uses are offered (with LVT alone the placer stops at DPL-0050 on the SLVT cells).
set fillers {}
foreach flavour {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement
global_connect
check_supplies

# Final views
# The router's patches are lost in extraction, so the database and the DEF are written
# before it.
save_stage 6_final
write_def [file join $flow_dir 6_final.def]

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $flow_dir 6_final.v]

# Timing on extracted wires
read_timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $flow_dir 6_final.spef]
foreach corner {WC BC} {
  read_spef -corner $corner [file join $flow_dir 6_final.spef]
}
report_stage 6_final

# Supply drop
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021), so
# they take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner WC -error_file [file join $report_dir 6_final_ir_$net.rpt]
}
