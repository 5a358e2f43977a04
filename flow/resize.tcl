# Port buffers, electrical repair and setup repair at the slow corner
source [file dirname [info script]]/common.tcl

load_stage 3_2_scan
read_corners
read_constraints
set_layers

# Tie cells
# Synthesis leaves one tie cell for many loads; each load gets its own, beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# scan_en tree
# repair_design times the design again after every buffer it adds, which takes hours
# on a net with one load a flop. The tree is built here by location instead: leaves of
# at most 16 loads, then levels of at most 12, each buffer at the centre of its loads.
proc buffer_tree {net_name master leaf branch} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $master]
  set root [$block findNet $net_name]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set level 0
  set group $leaf
  while {[llength $loads] > $group} {
    set columns [expr {max(1, round(sqrt([llength $loads] / double($group))))}]
    set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
    set sorted [lsort -integer -index 1 $loads]
    set next {}
    for {set start 0} {$start < [llength $sorted]} {incr start $per_column} {
      set column [lsort -integer -index 2 [lrange $sorted $start [expr {$start + $per_column - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first $group} {
        set members [lrange $column $first [expr {$first + $group - 1}]]
        set name ${net_name}_tree_${level}_[llength $next]
        set inst [odb::dbInst_create $block $buffer $name]
        # The net takes a name of its own: Verilog forbids a net and an instance of one
        # name in a module, and SPEF then reads the net's nodes as the cell's pins.
        set net [odb::dbNet_create $block ${name}_y]
        set sum_x 0
        set sum_y 0
        foreach member $members {
          lassign $member iterm x y
          $iterm disconnect
          $iterm connect $net
          incr sum_x $x
          incr sum_y $y
        }
        $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $inst setPlacementStatus PLACED
        [$inst findITerm Y] connect $net
        [$inst findITerm A] connect $root
        lassign [[$inst findITerm A] getAvgXY] found x y
        lappend next [list [$inst findITerm A] $x $y]
      }
    }
    puts "flow: $net_name level $level, [llength $next] buffers"
    set loads $next
    set group $branch
    incr level
  }
}
buffer_tree scan_en BUFx4_ASAP7_75t_L 16 12

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
global_connect
estimate_parasitics -placement
report_summary "before repair"

# Every flop resize changes the load on the unbuffered clock net, and retiming that net
# makes each such move cost about a second. Both repairs buffer the flop outputs
# instead; flops are sized after the clock tree is built.
set scan_flops [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
set_dont_use $scan_flops
repair_design
estimate_parasitics -placement
report_summary "after repair_design"

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
unset_dont_use $scan_flops
estimate_parasitics -placement
report_summary "after repair_timing"

global_connect
save_stage 3_3_resize
