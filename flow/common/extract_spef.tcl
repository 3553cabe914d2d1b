# Parasitics of a final layout for one corner, extracted from its DEF by OpenRCX
# in the way of the sign-off's parasitics step: the kit's via resistances on
# the cut layers, one process corner of the corner's rules file.
#   LEFS, DEF_FILE, RCX_RULES, CORNER, SPEF_OUT; NETLIST_OUT optional

# Layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Via resistances in ohms a cut. V1 to V8 are the platform's set_layer_rc -via
# values (given there in kilohms); V9 takes V8's and V0 none, as the sign-off's
# parasitics step sets them. The technology LEF gives the cut layers none.
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Netlist without physical-only cells (taps, fill), once a level
if {[info exists ::env(NETLIST_OUT)]} {
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
  puts "physical-only masters left out of the netlist: [lsort $physical]"
  write_verilog -remove_cells $physical $::env(NETLIST_OUT)
}

# Extraction of the corner
# ASAP7 ships one rules file with one process corner, so every corner's rules
# are the same file and model 0.
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
