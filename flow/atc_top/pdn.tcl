# Top power grid
# The M8/M9 mesh drops to each slice's M5 straps through via stacks alone, so M6
# and M7 stay free for signals over the slices.
source [file join [file dirname [info script]] geometry.tcl]
set geometry [atc_geometry]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M8 across the die; every channel of 11 um or more holds a strap of each rail
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -starts_with POWER

# M9 along the bump columns, five straps of one rail in each
# The columns of each rail repeat at the bump pitch, so the first column of each sets the straps.
foreach net {VDD VSS} {
  set centre [lindex [lsearch -index 0 -inline [atc_bump_columns $geometry] $net] 1]
  # The stripe's offset places its centre line
  foreach offset $::atc_m9_offsets {
    set strap_centre [expr {$centre + $offset}]
    add_pdn_stripe -grid top -layer M9 -width $::atc_m9_width -pitch $::atc_bump_pitch \
      -offset [expr {fmod($strap_centre, $::atc_bump_pitch)}] -nets $net
  }
}

# Vias in the channels
# V6 cuts need a wider pitch than pdngen's default, and so do V8 cuts.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: M8 down to their M5 straps through M6/M7 stacks of 6 cut rows, as
# in the channels. A stack of 12 rows lowered the stack's share of the drop,
# but its M6 landing grew taller than the deck's largest M6 width (M6.W.2,
# 0.64 um): 1,503 markers in the whole sign-off of commit 68a3c73.
define_pdn_grid -name slices -macro -cells atc_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
