# The slice's M5 supply straps, shared by the power grid (pdn.tcl) and the
# SRAM placement (macro_place.tcl).
#
# Each strap pair is VSS then VDD. pdngen puts the first VSS strap's centre
# at the core's west edge plus the offset; the VDD strap's centre lies one
# width plus the spacing further east (the slice abstract of run 8: VSS
# centre 0.57 um, VDD 0.762 um). The SRAM placement needs only the centres.
#
# Pitch 2.7 um (was 5.4 um): twice the straps halve the current that each
# strap and its via stacks to the top's M8 carry. The top's static drop under
# sign-off's load of each slice fell from 14.3 mV VDD and 10.9 mV VSS to
# 8.87 mV and 6.13 mV, within the top's 10.50 mV (runs/ir.rst, section Slice
# straps at a 2.7 um pitch).
set ::slice_m5_width   0.12
set ::slice_m5_spacing 0.072
set ::slice_m5_pitch   2.7
set ::slice_m5_offset  0.3

# Centres of every M5 strap between two x positions, um
proc slice_m5_centres {core_left core_right} {
  set centres {}
  set step [expr {$::slice_m5_width + $::slice_m5_spacing}]
  for {set k 0} {1} {incr k} {
    set first [expr {$core_left + $::slice_m5_offset + $k * $::slice_m5_pitch}]
    if {$first > $core_right} {
      break
    }
    lappend centres $first [expr {$first + $step}]
  }
  return $centres
}

# An M5 strap that crosses an SRAM gets an M4-to-M5 via on each of the
# SRAM's M4 supply pins. The supply pins start 0.048 um inside the pin edge,
# and the signal pins end 0.024 um inside it, where the router's M4 wires
# end. A via whose M4 lies near that edge stands closer to the wire ends than
# M4's end-to-end spacing allows. So no strap centre may lie from 0.06 um
# outside the pin edge to 0.17 um inside it: a strap there is either wholly
# outside the SRAM's supply pins or its via's M4 (0.104 um wide) stands at
# least 0.1 um from the signal pins.
set ::slice_pin_edge_outside 0.06
set ::slice_pin_edge_inside  0.17

# 1 when no strap centre lies in the band at one pin edge.
# side: west when the SRAM's pins are on its west edge (MX), east when on
# its east edge (R180).
proc slice_pin_edge_clear {edge side centres} {
  foreach centre $centres {
    if {$side eq "west"} {
      set inside [expr {$centre - $edge}]
    } else {
      set inside [expr {$edge - $centre}]
    }
    if {$inside > -$::slice_pin_edge_outside && $inside < $::slice_pin_edge_inside} {
      return 0
    }
  }
  return 1
}
