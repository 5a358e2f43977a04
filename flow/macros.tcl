# Macro placement: command column behind the west band, two data columns around the channel
source [file dirname [info script]]/common.tcl

load_stage 2_2_scan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set master [[ord::get_db] findMaster $macro_master]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]

# The row cut rounds each 2 um halo up to whole sites, so the channel and the east band
# carry 0.15 um more to keep the rows beside the macros at 18 um or longer.
set halo 2.0
set west_band 25.0
set east_band 20.15
set channel 22.15
set min_row 18.0

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "flow: no macro matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Snap down to the site grid in x, and a column's top to 2.16 um in y. That is a whole
# number of rows and of M4 tracks; the macro height is a whole number of M4 tracks too,
# so every macro's M4 pins sit on tracks and each column's top on a row edge.
proc snap_x {x} {
  return [expr {$::core_x0 + 0.054 * floor(($x - $::core_x0) / 0.054 + 1e-6)}]
}

proc snap_y {y} {
  return [expr {2.16 * round($y / 2.16)}]
}

# Stack a column from the north down, with a gap between neighbours
proc place_column {insts x orientation {gap 0.0}} {
  set count [llength $insts]
  set height [expr {$count * $::macro_height + ($count - 1) * $gap}]
  set top [snap_y [expr {($::core_y0 + $::core_y1 + $height) / 2}]]
  set y $top
  foreach inst $insts {
    set y [expr {$y - $::macro_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y - $gap}]
  }
  set y [expr {$y + $gap}]
  puts [format "flow: column of %d at x %.3f, y %.3f to %.3f, %s" $count $x $y $top $orientation]
}

# Macro columns
# The macros block M1 to M4, so an abutted column leaves M6 as the only horizontal
# layer across it. Run t9 routed globally with no overflow only with M6 at full
# capacity, and the detailed route of run t10 stalled at 672 violations, 512 of them
# on M6, over the command column and the banks. Gaps of 8.64 um (four rows of M4
# track groups of 2.16 um) between the macros of each column let M2 and M4 cross as
# well. The gaps are kept free of cells.
set column_gap 8.64

# Command column
# Mirrored about the y axis, so the pins (all on the macro's west edge) face east.
set command [macros_matching *u_cmdq*u_sram*u_macro]
set command_x [snap_x [expr {$core_x0 + $west_band}]]
place_column $command $command_x MY $column_gap

# Data columns
# Bank 0 is mirrored to face east and bank 1 faces west, both into the channel.
set bank1_x [snap_x [expr {$core_x1 - $east_band - $macro_width}]]
set bank0_x [snap_x [expr {$bank1_x - $channel - $macro_width}]]
place_column [macros_matching *u_wbuf*u_bank0_mem*u_macro] $bank0_x MY $column_gap
place_column [macros_matching *u_wbuf*u_bank1_mem*u_macro] $bank1_x R0 $column_gap

# Row segments beside the macros
set segments [list \
  west [expr {$command_x - $halo - $core_x0}] \
  centre [expr {$bank0_x - $halo - ($command_x + $macro_width + $halo)}] \
  channel [expr {$bank1_x - $halo - ($bank0_x + $macro_width + $halo)}] \
  east [expr {$core_x1 - ($bank1_x + $macro_width + $halo)}]]
foreach {name length} $segments {
  set note [expr {$length >= $min_row ? "" : ", below $min_row um, needs taps at both ends"}]
  puts [format "flow: %s row segment %.2f um%s" $name $length $note]
}
puts [format "flow: channel between banks %.3f um" [expr {$bank1_x - $bank0_x - $macro_width}]]

# Halos
# The row cut keeps legalized cells out of the halos. Each macro and its halo is also a
# hard placement blockage, which keeps global placement's own cells clear of them
# (buffers that its timing mode adds can still land there until legalization).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
    [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}

# Column gaps, for routing only
# The rows across a gap are cut as well as blocked, since the tap inserter would
# otherwise put taps inside the blockage, which legalization then rejects.
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    set west [expr {max(0, ($x0 - $origin_x) / $step)}]
    set east_first [expr {min($sites, ($x1 - $origin_x + $step - 1) / $step)}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient $direction $west $spacing
    }
    if {$east_first < $sites} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $east_first * $step}] $origin_y \
        $orient $direction [expr {$sites - $east_first}] $spacing
    }
  }
}

foreach pattern {*u_cmdq*u_sram*u_macro *u_wbuf*u_bank0_mem*u_macro *u_wbuf*u_bank1_mem*u_macro} {
  set boxes [lmap inst [macros_matching $pattern] {$inst getBBox}]
  set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    set x0 [expr {[$lower xMin] - [dbu $halo]}]
    set x1 [expr {[$lower xMax] + [dbu $halo]}]
    odb::dbBlockage_create $block $x0 [$lower yMax] $x1 [$upper yMin]
    cut_rows $x0 [$lower yMax] $x1 [$upper yMin]
  }
}

check_macros
save_stage 2_3_macros
