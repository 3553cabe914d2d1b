# Constraints of one mode as read on the final layout, written out plainly:
# the mode's branches taken, port budgets on the reference pins that the
# mean clock arrival gives, no sourced helper left.
#   LIB_FILES, ODB_FILE, SPEF_FILE, SDC, MODE, SDC_OUT
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Parasitics first, so that the mean clock arrival is taken on the extracted tree
read_spef $::env(SPEF_FILE)

# The mode, with the tree built
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_sdc -no_timestamp $::env(SDC_OUT)
