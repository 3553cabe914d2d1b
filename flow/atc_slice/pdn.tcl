# Slice power grid: M1/M2 rails, M5 straps as the block's supply pins.
# The top reaches the M5 straps from M6/M7 through via stacks.

# Strap geometry, shared with the SRAM placement
source [file join [file dirname [info script]] grid.tcl]

# Supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Cell rows and straps
define_pdn_grid -name {slice} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {slice} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {slice} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {slice} -layer {M5} -width $::slice_m5_width -spacing $::slice_m5_spacing \
  -pitch $::slice_m5_pitch -offset $::slice_m5_offset
add_pdn_connect -grid {slice} -layers {M1 M2}
add_pdn_connect -grid {slice} -layers {M2 M5}

# SRAMs: their M4 supply pins meet the M5 straps above them
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {sram} -layers {M4 M5}
