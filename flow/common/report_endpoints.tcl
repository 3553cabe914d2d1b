# Setup arrival and slack at every endpoint of a saved stage, slow corner,
# func mode, with extracted parasitics (SPEF_FILE) or the global-route
# estimate; DETAIL_PINS names endpoints whose full paths follow.
# LAYER_RC sets the wires' values. For the estimate the make targets name the
# global-route stage's own set-up there, so both time the same estimate.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Constraints as at sign-off: tree built, clocks propagated, derates on
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)

# Parasitics
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -global_routing
}

# Port budgets count from the mean clock arrival, which needs the parasitics:
# the constraints are read again once they are in
read_sdc $::env(SDC)

# One line an endpoint, worst path in each path group
report_checks -path_delay max -group_path_count $::env(ENDPOINTS) -endpoint_path_count 1 \
  -format end -digits 2

# Full paths of the named endpoints, every path group
if {[info exists ::env(DETAIL_PINS)]} {
  foreach pin_name $::env(DETAIL_PINS) {
    puts "detail: $pin_name"
    report_checks -path_delay max -to $pin_name -group_path_count 4 \
      -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 2
  }
}
