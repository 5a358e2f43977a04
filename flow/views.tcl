# Hand-off views of the routed block, one kind (and one corner) a session
source [file dirname [info script]]/common.tcl

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
load_stage 6_final
set block [ord::get_db_block]

# One corner only
# With both corners loaded, the fast view would get the slow corner's clock to output,
# which hides hold misses at the top.
proc read_corner {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach vt $::flow_vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
        read_liberty $file
      }
    }
  }
  read_liberty [glob $::lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
  read_liberty $::lib_dir/$::macro_master.lib
  set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
}

switch $::env(VIEW) {
  parasitics {
    # The kit has one set of extraction rules, so both corners get the same network.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner {SS FF} {
      set spef [file join $views_dir qrb_$corner.spef]
      file delete $spef
      write_spef $spef
      if {![file exists $spef]} {
        error "flow: extraction wrote no $spef"
      }
    }
  }

  constraints {
    set corner $::env(CORNER)
    read_corner $corner
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef [file join $views_dir qrb_$corner.spef]
    write_sdc -no_timestamp [file join $views_dir qrb_$corner.sdc]
  }

  liberty {
    # The timing model would count the port drivers into every arc (about 25 ps on the
    # clock), so it is written from the corner's constraints less set_driving_cell.
    set corner $::env(CORNER)
    read_corner $corner
    set channel [open [file join $views_dir qrb_$corner.sdc]]
    set text [string map [list "\\\n" ""] [read $channel]]
    close $channel
    set model_sdc [file join $flow_dir qrb_model_$corner.sdc]
    set channel [open $model_sdc w]
    foreach line [split $text \n] {
      if {![string match set_driving_cell* $line]} {
        puts $channel $line
      }
    }
    close $channel
    read_sdc $model_sdc
    read_spef [file join $views_dir qrb_$corner.spef]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name qrb_$corner -cell_name qrb [file join $views_dir qrb_$corner.lib]
  }

  abstract {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir qrb.lef]
  }

  pins {
    # Pin order of each edge for the neighbours: the ring above and below, the adapter
    # to the east and the fabric to the west
    set die [$block getDieArea]
    set rows [dict create north {} south {} east {} west {}]
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] isSpecial]} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {[$box yMax] == [$die yMax]} {
            set edge north
            set key $x
          } elseif {[$box yMin] == [$die yMin]} {
            set edge south
            set key $x
          } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set key [expr {-$y}]
          } elseif {[$box xMin] == [$die xMin]} {
            set edge west
            set key [expr {-$y}]
          } else {
            continue
          }
          dict lappend rows $edge [list $key [$bterm getName] [[$box getTechLayer] getName] [um $x] [um $y]]
        }
      }
    }
    dict for {edge pins} $rows {
      set channel [open [file join $views_dir pins_$edge.csv] w]
      puts $channel "# qrb $edge edge, pin order written by flow/views.tcl from [file join $flow_dir 6_final.odb]"
      puts $channel "order,pin,layer,x_um,y_um"
      set order 0
      foreach pin [lsort -integer -index 0 $pins] {
        puts $channel [format "%d,%s,%s,%.3f,%.3f" $order [lindex $pin 1] [lindex $pin 2] [lindex $pin 3] [lindex $pin 4]]
        incr order
      }
      close $channel
      puts "backend: [llength $pins] pins on the $edge edge"
    }
  }

  default {
    error "flow: unknown view $::env(VIEW)"
  }
}
