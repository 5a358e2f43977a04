# One bad input for the flow's own stops, chosen by FAULT; the session must end in an error
source flow/common.tcl

load_stage [expr {$::env(FAULT) in {floorplan outline} ? "3_2_scan" : "2_6_pdn"}]
set block [ord::get_db_block]

switch $::env(FAULT) {
  unmatched {
    # a port delay on a port that does not exist
    set ::env(QRB_SDC) tests/cases/flow_unmatched.sdc
    read_corners
    read_constraints
  }
  unconstrained {
    # the clock alone, no port delays
    set ::env(QRB_SDC) tests/cases/flow_clock_only.sdc
    read_corners
    read_constraints
    check_constrained
  }
  macro {
    # the second queue macro moved onto the first
    set first [$block findInst u_cmdq0.u_sram.u_macro]
    set second [$block findInst u_cmdq1.u_sram.u_macro]
    set box [$first getBBox]
    $second setPlacementStatus PLACED
    $second setLocation [$box xMin] [$box yMin]
    $second setPlacementStatus FIRM
    check_macros
  }
  supply {
    # one flop's VDD pin taken off the grid
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
          }
        }
        break
      }
    }
    check_supplies
  }
  floorplan {
    # bank 1 turned to face east like bank 0, written for scripts/check_floorplan.tcl
    foreach inst [$block getInsts] {
      if {[string match u_wbuf.u_bank1_mem*.u_macro [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
      }
    }
    write_db [file join $::flow_dir fault_floorplan.odb]
    exit 0
  }
  outline {
    # the die of the old margins, 1.08 um on every side of the same core (138.24 x 206.28
    # um, 1.4922), with each edge's pins moved out to the new edge, written for
    # scripts/check_floorplan.tcl and scripts/vt_hold.tcl
    set core [$block getCoreArea]
    set old [$block getDieArea]
    set margin [dbu 1.08]
    $block setDieArea [odb::new_Rect [expr {[$core xMin] - $margin}] [expr {[$core yMin] - $margin}] \
      [expr {[$core xMax] + $margin}] [expr {[$core yMax] + $margin}]]
    set die [$block getDieArea]
    set west [expr {[$die xMin] - [$old xMin]}]
    set south [expr {[$die yMin] - [$old yMin]}]
    set east [expr {[$die xMax] - [$old xMax]}]
    set north [expr {[$die yMax] - [$old yMax]}]

    # A box cannot be moved, so each pin is made again
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        set boxes {}
        foreach box [$bpin getBoxes] {
          set dx [expr {[$box xMin] == [$old xMin] ? $west : ([$box xMax] == [$old xMax] ? $east : 0)}]
          set dy [expr {[$box yMin] == [$old yMin] ? $south : ([$box yMax] == [$old yMax] ? $north : 0)}]
          lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
          odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
      }
    }
    puts [format "flow_fault: die %.3f x %.3f um around core %.3f x %.3f um" \
      [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
    write_db [file join $::flow_dir fault_outline.odb]
    exit 0
  }
  default {
    error "flow_fault: unknown FAULT $::env(FAULT)"
  }
}
puts "flow_fault: $::env(FAULT) was not caught"
