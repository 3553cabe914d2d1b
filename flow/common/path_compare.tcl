# Diagnostic of make top-eco-path (tools/eco.mk): one path on one stage's database,
# with its SPEF at each corner.
#   PC_ODB   database name under the results folder (6_1_fill.odb, 6_final.odb)
#   PC_SDC   its SDC
#   PC_SPEF  extracted parasitics of that database
#   PC_THRU  pin the path runs through
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PC_ODB) $::env(PC_SDC)
source_step_tcl PRE FINAL_REPORT
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PC_SPEF)
}
# The path through the named pin, slow corner, setup
report_checks -corner slow -path_delay max -through [get_pins $::env(PC_THRU)] \
  -fields {slew cap input_pins fanout} -digits 1 -format full_clock_expanded
# The ten worst setup endpoints, slow corner
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
