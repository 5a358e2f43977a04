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

# Stack a column from the north down, abutted
proc place_column {insts x orientation} {
  set count [llength $insts]
  set top [snap_y [expr {($::core_y0 + $::core_y1 + $count * $::macro_height) / 2}]]
  set y $top
  foreach inst $insts {
    set y [expr {$y - $::macro_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
  puts [format "flow: column of %d at x %.3f, y %.3f to %.3f, %s" $count $x $y $top $orientation]
}

# Command column
# Mirrored about the y axis, so the pins (all on the macro's west edge) face east.
set command [macros_matching *u_cmdq*u_sram*u_macro]
set command_x [snap_x [expr {$core_x0 + $west_band}]]
place_column $command $command_x MY

# Data columns
# Bank 0 is mirrored to face east and bank 1 faces west, both into the channel.
set bank1_x [snap_x [expr {$core_x1 - $east_band - $macro_width}]]
set bank0_x [snap_x [expr {$bank1_x - $channel - $macro_width}]]
place_column [macros_matching *u_wbuf*u_bank0_mem*u_macro] $bank0_x MY
place_column [macros_matching *u_wbuf*u_bank1_mem*u_macro] $bank1_x R0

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

check_macros
save_stage 2_3_macros
