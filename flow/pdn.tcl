# Power grid: M1 and M2 rails, M5 straps, M8 and M9 mesh, nothing on M6 or M7
source [file dirname [info script]]/common.tcl

load_stage 2_5_taps

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M9 straps are the block's supply pins. M5 reaches M8 through via stacks only, so
# M6 and M7 stay free for the clock trunks. The cut pitches keep the stacked V6 cuts
# and the V8 arrays at the deck's spacing. A full stack under a 1.6 um M8 strap has an
# M6 pad as tall as the strap, and M6 is at most 0.64 um wide (M6.W.2: 205 markers in
# the GDS of run t16, with 41 of V7.M7.EN.1 at the same stacks). Seven rows of cuts
# make the pad 0.52 um tall, and close 1.04 um of every 10.8 um of M6 to signals
# across each M5 strap pair, against 3.2 um with full stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# Two pairs of M5 straps across each macro's horizontal M4 supply stripes.
# Over the macros M6 is the only horizontal routing layer, and every net that crosses a
# column west to east takes it. A full via stack from an M5 strap to a 1.6 um M8 strap
# blocks 1.6 um of M6 at that x, so full stacks closed 3.2 um of every 10.8 um of M6
# tracks across each column, and the global router does not count them (its M6 capacity
# was the same with and without them). The detailed route of run t10 stalled on M6 there.
# Three rows of cuts (0.21 um) closed 0.42 um of every 10.8, but the supply check of
# run t16 read 4.53% of drop at a macro's pins, against 3% (macros at the Liberty's
# 4.7 mW, an estimate). Seven rows, as in the core grid, cut the stacks' resistance to
# 3/7 and close 1.04 um of every 10.8 (run t16's route used 19% of M6).
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

pdngen

# Checks
check_supplies
foreach net {VDD VSS} {
  utl::teeStringBegin
  set failed [catch {check_power_grid -net $net} message]
  set log [utl::teeStringEnd]
  if {$failed || [regexp -line {^.*(WARNING|ERROR) PSM-.*$} $log first]} {
    error "flow: $net grid check failed: [expr {$failed ? $message : $first}]"
  }
}
puts "flow: VDD and VSS grids connected"
save_stage 2_6_pdn
