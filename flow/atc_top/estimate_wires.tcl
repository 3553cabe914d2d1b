# Wire capacitance of every signal net of the top's global-route database,
# from the placement estimate and from the global-route estimate, with the
# net's guide count and whether it reaches a slice pin. Diagnostic of the
# global-route estimate (make top-estimate-wires): a net whose global-route
# figure equals its placement figure was not estimated from its routes.
#
# Environment: LIB_FILES, ODB_FILE (5_1_grt.odb), SDC, LAYER_RC (the
# global-route stage's estimate set-up, tools/estimate_rules.tcl), OUT.

# Step 1: libraries, database, constraints as at sign-off, wire values
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)

# Step 2: placement estimate of every net
set nets [get_nets *]
estimate_parasitics -placement
foreach net $nets {
  set placed([get_full_name $net]) [get_property $net wire_capacitance]
}

# Step 3: global-route estimate of every net
estimate_parasitics -global_routing

# Step 4: one line a net: name, placement and global-route wire capacitance
# (fF), guide count, 1 where a pin belongs to a hardened slice
set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach net $nets {
  set name [get_full_name $net]
  set dbnet [$block findNet $name]
  if {$dbnet eq "NULL" || [$dbnet isSpecial]} {
    continue
  }
  set slice 0
  foreach iterm [$dbnet getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set slice 1
    }
  }
  puts $out [format "%s %.4f %.4f %d %d" $name $placed($name) \
    [get_property $net wire_capacitance] [llength [$dbnet getGuides]] $slice]
}
close $out
