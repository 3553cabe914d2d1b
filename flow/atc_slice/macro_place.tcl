# Way SRAMs in a row along the south edge, away from the interface edge.
# Two mirrored pairs: in each pair the west SRAM is turned (R180) and the
# east one flipped (MX), so that both pin edges face a shared channel, which
# holds the pair's compare logic. Both are upside down, so the read data
# pins (the lower 37 um of an upright SRAM) lie at the top of the channel,
# next to the logic above the SRAMs. Nothing crosses over an SRAM on M1 to
# M4, so the way select must not start at the bottom of the channels.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# SRAMs, found by their block masters, in name order (way 0 first)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "macro_place: expected 4 SRAMs, found [llength $srams]"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]

# Channel between the pins of a pair, and equal gaps at the edges and between the pairs
set channel 20.0
set used [expr {4 * $sram_width + 2 * $channel}]
set gap [expr {($core_right - $core_left - $used) / 3.0}]

set pair_west [expr {$core_left + $gap}]
set pair_east [expr {$pair_west + 2 * $sram_width + $channel + $gap}]
set places [list \
  [list [lindex $srams 0] $pair_west R180] \
  [list [lindex $srams 1] [expr {$pair_west + $sram_width + $channel}] MX] \
  [list [lindex $srams 2] $pair_east R180] \
  [list [lindex $srams 3] [expr {$pair_east + $sram_width + $channel}] MX]]

# The row of SRAMs stands 1.08 um above the core's bottom edge. The strip below
# carries M2 and M4 wires from one pin channel to the next, which cannot cross
# an SRAM on M1 to M4. With the SRAMs on the core edge and a 0.27 um margin
# below, the chip enable of way 3 ran round the SRAMs and read 286 ps on one gate.
set sram_lift 1.08
set sram_bottom [expr {$core_bottom + $sram_lift}]

# Strap geometry of the power grid, which is built after this step
source [file join [file dirname [info script]] grid.tcl]
set core_top_right [expr {double([$core xMax]) / $dbu}]
set strap_centres [slice_m5_centres $core_left $core_top_right]

# Pin edge of a placed SRAM and the side it faces: an R180 SRAM has its
# pins on its east edge, an MX one on its west edge
proc sram_pin_edge {inst dbu} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R180"} {
    return [list [expr {double([$box xMax]) / $dbu}] east]
  }
  return [list [expr {double([$box xMin]) / $dbu}] west]
}

# Place and fix; place_macro moves each to the nearest place where its pins
# lie on tracks. Where an M5 strap would cross the SRAM at its pin edge, the
# SRAM moves by whole sites (0.054 um), alternately west and east, to the
# nearest place that is clear of the band given in grid.tcl.
set site 0.054
set shifts {0}
for {set k 1} {$k <= 10} {incr k} {
  lappend shifts [expr {-$k * $site}] [expr {$k * $site}]
}
foreach place $places {
  lassign $place name x orient
  set inst [$block findInst $name]
  set cleared 0
  foreach shift $shifts {
    # place_macro locks the SRAM: release it before each further try
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list [expr {$x + $shift}] $sram_bottom] -orientation $orient
    lassign [sram_pin_edge $inst $dbu] edge side
    if {[slice_pin_edge_clear $edge $side $strap_centres]} {
      set cleared 1
      break
    }
  }
  if {!$cleared} {
    error "macro_place: no place within 0.54 um of x $x keeps $name's pin edge clear of the M5 straps"
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro_place: %s at (%.3f, %.3f) %s, moved %.3f um, pin edge %s at x %.3f" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient $shift $side $edge]
}
