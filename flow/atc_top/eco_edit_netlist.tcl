# Netlist of a logic change on a saved layout, for the proofs before layout:
# the start database, the edit sourced, then the netlist without physical-only
# cells, and a copy without the scan outputs

read_db $::env(ECO_START)
set eco_new_cells {}
source $::env(ECO_EDIT)

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)

foreach bterm [$block getBTerms] {
  if { [string match {scan_out\[*} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_COPY)
